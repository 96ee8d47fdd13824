#!/usr/bin/env python3
# ----------------------------------------------------------------
# slvt_share.py  SLVT share of standard cells at each level
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram\w*|txs_slice)$")


class Unreadable(Exception):
    pass


def count(path):
    """Standard cells by threshold flavour, and macros by master, of one netlist."""
    flavours = Counter()
    macros = Counter()
    modules = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = INSTANCE.match(line)
        if not match or match[1] in KEYWORDS:
            modules += line.lstrip().startswith("module ")
            continue
        master = match[1]
        if PHYSICAL.match(master):
            continue
        if flavour := FLAVOUR.search(master):
            flavours[flavour[1]] += 1
        elif MACROS.match(master):
            macros[master] += 1
        else:
            raise Unreadable(f"{path} line {number}: {master} is neither an ASAP7 cell nor a known macro")
    if modules != 1:
        raise Unreadable(f"{path} holds {modules} modules, not one")
    if not flavours:
        raise Unreadable(f"{path} holds no standard cell")
    return flavours, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--max-pct", type=float, default=35.0)
    options = parser.parse_args()

    try:
        top, top_macros = count(options.top)
        block, _ = count(options.slice)
    except (OSError, Unreadable) as problem:
        print(f"FAIL  slvt_share  can't be judged: {problem}")
        return 1
    if top_macros["txs_slice"] != options.slices:
        print(f"FAIL  slvt_share  {options.top} holds {top_macros['txs_slice']} slices, not {options.slices}")
        return 1

    chip = top + Counter({flavour: options.slices * number for flavour, number in block.items()})
    failures = 0
    print(f"{'':6}{'level':<16} {'cells':>9} {'LVT':>9} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    for name, flavours in (("slvt_share_slice", block), ("slvt_share_top", top), ("slvt_share_chip", chip)):
        total = sum(flavours.values())
        share = 100.0 * flavours["SL"] / total
        ok = share <= options.max_pct
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL':<6}{name:<16} {total:>9} {flavours['L']:>9} {flavours['R']:>7} "
              f"{flavours['SL']:>7} {share:>7.2f}")
    print(f"SLVT share: {'FAIL' if failures else 'PASS'} (limit {options.max_pct:g}% of standard cells, "
          f"chip counts {options.slices} slices)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
