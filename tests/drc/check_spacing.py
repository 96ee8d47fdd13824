#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_spacing.py  run the least-spacing deck on a GDS, or on drawn cases
# ----------------------------------------------------------------
#
#   check_spacing.py --gds build/txs_slice/final.gds --top txs_slice --report R.lyrdb
#       runs tests/drc/spacing.drc on the whole GDS, prints the markers of each
#       rule and the first places, and fails on any marker
#   check_spacing.py --self-test DIR
#       draws a bad case (each kind of gap that the deck is for, 2 nm short
#       of its rule) and a clean case (the same shapes at their least legal
#       spacing), and fails unless the deck marks every bad gap and nothing
#       in the clean case
#
# A missing klayout, an unreadable report or a deck that ends in error fails.

import argparse
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

DECK = Path(__file__).with_name("spacing.drc")
RULES = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# layer number and least spacing in nm, as the deck has them
LAYERS = {"M1": (19, 18), "M2": (20, 18), "M3": (30, 18), "M4": (40, 24), "M5": (50, 24),
          "M6": (60, 32), "M7": (70, 32), "M8": (80, 40), "M9": (90, 40)}


# the first point of an edge pair, as KLayout writes it: "edge-pair: (x,y;x,y)|(x,y;x,y)" in um
PAIR = re.compile(r"edge-pair: \((-?[\d.]+),(-?[\d.]+);")


class Failed(Exception):
    pass


def run_deck(gds, top, report):
    klayout = shutil.which("klayout")
    if klayout is None:
        raise Failed("klayout is not on PATH")
    # KLayout reads a relative report path from elsewhere than the current folder
    gds = Path(gds).resolve()
    report = Path(report).resolve()
    report.parent.mkdir(parents=True, exist_ok=True)
    if report.exists():
        report.unlink()
    command = [klayout, "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top}",
               "-rd", f"report={report}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failed(f"the deck ended with exit {result.returncode}:\n{result.stdout}{result.stderr}")
    if not report.exists():
        raise Failed(f"the deck wrote no report {report}")
    return read_report(report)


def read_report(report):
    """Markers of each category, and the first places (um) of each."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise Failed(f"unreadable report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Failed(f"report {report} has no categories or items section")
    names = [c.findtext("name") for c in categories.findall("category")]
    expected = {f"{rule}.S.least" for rule in RULES}
    if set(names) != expected:
        raise Failed(f"report {report} has categories {sorted(names)}, expected {sorted(expected)}")
    counts = Counter()
    places = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in expected:
            raise Failed(f"report {report}: marker in unknown category {category!r}")
        counts[category] += 1
        value = item.findtext("values/value") or ""
        match = PAIR.match(value)
        if match is None:
            raise Failed(f"report {report}: unparsed marker {value!r}")
        places.setdefault(category, []).append((float(match[1]), float(match[2])))
    return counts, places


# ----------------------------------------------------------------
# Drawn cases
# ----------------------------------------------------------------

def draw_cases(folder):
    """A bad and a clean GDS. Each metal gets, 2 um apart:
    a wire's end (a short edge) facing the side of a long wire, and two wire
    ends offset on a diagonal, so that no edges face each other."""
    import klayout.db as db

    cases = {}
    for name, short in (("bad", 2), ("clean", 0)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(f"SPACING_{name.upper()}")
        for index, rule in enumerate(RULES):
            number, least = LAYERS[rule]
            layer = layout.layer(number, 0)
            gap = least - short
            width = max(least, 18)
            x0 = 2000 * index
            # a long horizontal wire, and a vertical wire whose end faces its side
            top.shapes(layer).insert(db.Box(x0, 0, x0 + 1000, width))
            top.shapes(layer).insert(db.Box(x0 + 400, width + gap, x0 + 400 + width, width + gap + 500))
            # two horizontal wire ends on a diagonal: dx and dy each gap / sqrt(2), rounded up on the clean side
            step = int(gap / 2 ** 0.5) + (1 if name == "clean" else 0)
            y0 = 2000
            top.shapes(layer).insert(db.Box(x0, y0, x0 + 500, y0 + width))
            top.shapes(layer).insert(db.Box(x0 + 500 + step, y0 + width + step, x0 + 1000 + step, y0 + 2 * width + step))
        path = Path(folder) / f"spacing_{name}.gds"
        layout.write(str(path))
        cases[name] = (path, top.name)
    return cases


def self_test(folder):
    Path(folder).mkdir(parents=True, exist_ok=True)
    cases = draw_cases(folder)
    failures = []
    bad_counts, bad_places = run_deck(*cases["bad"], Path(folder) / "spacing_bad.lyrdb")
    clean_counts, _ = run_deck(*cases["clean"], Path(folder) / "spacing_clean.lyrdb")
    for rule in RULES:
        category = f"{rule}.S.least"
        # the facing gap lies below y = 1 um, the diagonal one at y = 2 um
        places = bad_places.get(category, [])
        facing = sum(1 for _, y in places if y < 1.0)
        diagonal = sum(1 for _, y in places if y >= 1.0)
        print(f"{category:12s} bad case: {facing} markers at the facing gap, {diagonal} at the diagonal one; "
              f"clean case: {clean_counts[category]}")
        if not facing:
            failures.append(f"{category}: the bad case's gap at a wire's end is not marked")
        if not diagonal:
            failures.append(f"{category}: the bad case's diagonal gap is not marked")
        if clean_counts[category]:
            failures.append(f"{category}: {clean_counts[category]} markers in the clean case")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--self-test", metavar="DIR")
    args = parser.parse_args()
    try:
        if args.self_test:
            failures = self_test(args.self_test)
        elif args.gds and args.top and args.report:
            if not Path(args.gds).exists():
                raise Failed(f"no GDS {args.gds}")
            counts, places = run_deck(args.gds, args.top, args.report)
            failures = []
            for rule in RULES:
                category = f"{rule}.S.least"
                print(f"{category:12s} {counts[category]} markers")
                for x, y in places.get(category, [])[:5]:
                    print(f"    at ({x:.3f}, {y:.3f}) um")
                if counts[category]:
                    failures.append(f"{category}: {counts[category]} markers")
            print(f"{sum(counts.values())} markers in all ({args.report})")
        else:
            parser.error("give --self-test DIR, or --gds, --top and --report")
    except Failed as error:
        print(f"FAIL  spacing: {error}")
        return 1
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("PASS  spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
