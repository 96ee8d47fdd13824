#!/usr/bin/env python3
# ----------------------------------------------------------------
# hier_ir.py  static drop of the top at each slice plus the slice's own
# ----------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
from pathlib import Path

COLUMNS = ("Instance", "Voltage")


class Unreadable(Exception):
    pass


def worst_drops(path, level_volts):
    """Worst drop in volts at each instance of one net's voltage file."""
    drops = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (rows.fieldnames or [])]
        if missing:
            raise Unreadable(f"{path} has no column {', '.join(missing)}")
        for row in rows:
            instance = (row["Instance"] or "").replace("\\", "")
            if not instance:
                continue
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {rows.line_num}: voltage {row['Voltage']!r}")
            if not math.isfinite(volts):
                raise Unreadable(f"{path} line {rows.line_num}: voltage {row['Voltage']!r}")
            drops[instance] = max(drops.get(instance, 0.0), abs(level_volts - volts))
    if not drops:
        raise Unreadable(f"{path} gives no instance voltage")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's ir folder")
    parser.add_argument("--slice", type=Path, required=True, help="the slice's ir folder")
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--max-pct", type=float, required=True)
    options = parser.parse_args()

    failures = 0
    nets = [(net, options.supply) for net in options.power] + [(net, 0.0) for net in options.ground]
    print(f"{'':6}{'rail':<6}{'slice':<10}{'top at slice':>14}{'slice own':>11}{'hierarchy':>11}")
    for net, level_volts in nets:
        try:
            top = worst_drops(options.top / f"{net}.voltage.csv", level_volts)
            own = max(worst_drops(options.slice / f"{net}.voltage.csv", level_volts).values())
            at_slice = {name: drop for name, drop in top.items() if re.fullmatch(r"u_slice\d+", name)}
            if len(at_slice) != options.slices:
                raise Unreadable(f"the top's {net} file shows {len(at_slice)} slices, not {options.slices}")
        except (OSError, Unreadable) as problem:
            print(f"FAIL  ir_drop_hierarchy_{net} can't be judged: {problem}")
            failures += 1
            continue

        def pct(volts):
            return 100.0 * volts / options.supply

        for name in sorted(at_slice, key=lambda name: int(name[7:])):
            total = pct(at_slice[name] + own)
            ok = total <= options.max_pct
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL':<6}{net:<6}{name:<10}{pct(at_slice[name]):>13.3f}%"
                  f"{pct(own):>10.3f}%{total:>10.3f}%")
        spine = [drop for name, drop in top.items() if name not in at_slice]
        if spine:
            print(f"{'':6}{net:<6}{'spine':<10}{pct(max(spine)):>13.3f}%{'':>11}{pct(max(spine)):>10.3f}%")
    print(f"hierarchical IR drop: {'FAIL' if failures else 'PASS'} (limit {options.max_pct:g}% of "
          f"{options.supply:g} V at virus power)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
