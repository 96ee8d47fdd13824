#!/usr/bin/env python3
# ----------------------------------------------------------------
# clock_figures.py  insertion and skew of clk_core against the budget
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")


def read_arrivals(path, slices):
    port = None
    pins, flops, memories = {}, {}, {}
    ended = False
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path} line {line_number}"
        fields = line.split()
        if line == "=== end":
            ended = True
        elif len(fields) == 2 and fields[0] in ("clock", "corner", "mode"):
            pass
        elif len(fields) == 3 and fields[0] == "port":
            port = number(fields[2], where)
        elif len(fields) == 3 and fields[0] == "pin":
            pins[fields[1]] = number(fields[2], where)
        elif len(fields) == 5 and fields[0] in ("flops", "memories"):
            count = int(number(fields[2], where))
            span = None if count == 0 else (number(fields[3], where), number(fields[4], where))
            (flops if fields[0] == "flops" else memories)[fields[1]] = (count, span)
        else:
            raise Unreadable(f"{where} not understood: {line!r}")
    if not ended:
        raise Unreadable(f"{path} ends early")
    if port is None:
        raise Unreadable(f"{path} gives no port arrival")
    instances = sorted(pins, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if len(instances) != slices:
        raise Unreadable(f"{path} gives {len(instances)} slice pins, not {slices}")
    for group in instances + ["spine"]:
        if group not in flops or flops[group][0] == 0:
            raise Unreadable(f"{path} gives no flops of {group}")
    return port, pins, flops, memories, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", type=Path)
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--slice-insertion", type=float, default=270.0)
    parser.add_argument("--slice-skew", type=float, default=80.0)
    parser.add_argument("--top-insertion", type=float, default=300.0)
    parser.add_argument("--insertion", type=float, default=595.0)
    parser.add_argument("--skew", type=float, default=100.0)
    options = parser.parse_args()

    try:
        port, pins, flops, memories, instances = read_arrivals(options.arrivals, options.slices)
    except (OSError, Unreadable) as problem:
        print(f"FAIL  clock_figures  can't be judged: {problem}")
        return 1

    failures = 0
    rows = []

    def result(ok, name, value, limit, detail=""):
        nonlocal failures
        failures += not ok
        rows.append(f"{'PASS' if ok else 'FAIL':<6}{name:<34}{value:>8.1f} ps  limit {limit:g} ps  {detail}")

    for instance in instances:
        pin = pins[instance]
        count, (early, late) = flops[instance]
        result(pin - port <= options.top_insertion, f"clock_insertion_top {instance}", pin - port,
               options.top_insertion, "port to slice pin")
        result(late - pin <= options.slice_insertion, f"clock_insertion_slice {instance}", late - pin,
               options.slice_insertion, f"{count} flops from {early - pin:.1f} ps after the pin")
        result(late - early <= options.slice_skew, f"clock_skew_slice {instance}", late - early, options.slice_skew)
        memory_count, memory_span = memories.get(instance, (0, None))
        if memory_span:
            rows.append(f"{'':6}{'memories ' + instance:<34}{memory_span[0] - pin:>8.1f} to {memory_span[1] - pin:.1f} ps "
                        f"after the pin, {early - memory_span[1]:.1f} ps ahead of the earliest flop ({memory_count} pins)")

    count, (early, late) = flops["spine"]
    rows.append(f"{'':6}{'spine flops':<34}{early - port:>8.1f} to {late - port:.1f} ps after the port ({count} flops)")
    earliest = min(span[0] for count, span in flops.values() if span)
    latest = max(span[1] for count, span in flops.values() if span)
    result(latest <= options.insertion, "clock_insertion_hierarchy", latest, options.insertion,
           f"latest flop, port arrival {port:.1f} ps")
    result(latest - earliest <= options.skew, "clock_skew_hierarchy", latest - earliest, options.skew,
           "every flop of spine and slices")

    print("\n".join(rows))
    print(f"clock figures: {'FAIL' if failures else 'PASS'} ({failures} failed; late arrivals of clk_core, "
          f"slow corner, propagated)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
