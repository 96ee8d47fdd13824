#!/usr/bin/env python3
# ----------------------------------------------------------------
# reset_bound.py  core reset bounds in every constraint file
# ----------------------------------------------------------------
"""Hold every constraint file to the one-cycle bound of the core reset.

The specification bounds rst_core_n to every gated output and to its
synchronizers at one core cycle at each level. Each file must bound the
pin by set_max_delay at exactly that figure, unless a line names another
figure for the bypass fanout (no -to) and a second line then bounds the
synchronizers (-to) at one cycle. A file given with --expect-fail must be
rejected, so that a bad case is seen to fail.
"""

import argparse
import re
import sys

CYCLE_PS = 1111
GATED = "gated_outputs"


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line.startswith("set_max_delay") and "rst_core_n" in line.split("-to")[0]:
            yield line


def check(path):
    errors = []
    bounds = []
    for line in commands(path):
        match = re.match(r"set_max_delay\s+(\d+(?:\.\d+)?)\s+(.*)$", line)
        if not match:
            errors.append(f"unparsed line: {line}")
            continue
        value = float(match.group(1))
        rest = match.group(2)
        if "-from [get_ports rst_core_n]" not in rest:
            errors.append(f"reset bound not from the pin alone: {line}")
            continue
        target = rest.split("-to", 1)[1].strip() if "-to" in rest else ""
        bounds.append((value, target, line))
    if not bounds:
        errors.append("no set_max_delay from rst_core_n")
    gated = [b for b in bounds if GATED in b[1]]
    fanout = [b for b in bounds if not b[1]]
    synchronizers = [b for b in bounds if b[1] and GATED not in b[1]]
    for value, _, line in gated + synchronizers:
        if value != CYCLE_PS:
            errors.append(f"bound of {value:g} ps, not {CYCLE_PS}: {line}")
    if len(fanout) != 1:
        errors.append(f"{len(fanout)} bounds of the pin's whole fanout, expected one")
    elif fanout[0][0] != CYCLE_PS and not synchronizers:
        errors.append(f"fanout bound of {fanout[0][0]:g} ps with no one-cycle bound to the synchronizers")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    failed = 0
    for path in args.sdc:
        try:
            errors = check(path)
        except OSError as error:
            print(f"reset-bound: FAIL, {error}")
            return 1
        if errors:
            failed += 1
            for error in errors:
                print(f"{path}: {error}")
        else:
            print(f"{path}: core reset bounded at {CYCLE_PS} ps")
    if args.expect_fail:
        if failed == len(args.sdc):
            print("reset-bound: every bad case rejected")
            return 0
        print("reset-bound: FAIL, a bad case passed")
        return 1
    print("reset-bound: PASS" if failed == 0 else f"reset-bound: FAIL ({failed} files)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
