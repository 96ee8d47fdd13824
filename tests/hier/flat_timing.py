#!/usr/bin/env python3
# ----------------------------------------------------------------
# flat_timing.py  judges the flat timing reports of every mode and corner
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "into_slice_setup_wns_ps", "into_slice_hold_wns_ps",
           "out_of_slice_setup_wns_ps", "out_of_slice_hold_wns_ps"]
SLACKS = [name for name in FIGURES if "_wns_" in name]
SECTIONS = ["setup paths", "hold paths", "setup paths across a slice boundary",
            "hold paths across a slice boundary", "unconstrained endpoints"]


class Unreadable(Exception):
    pass


def read_report(path, mode, corner):
    header = {}
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("=== "):
            current = line[4:]
            sections[current] = []
        elif current is not None:
            sections[current].append(line)
        elif match := re.fullmatch(r"(\w+) +(\S+)", line):
            header[match[1]] = match[2]
        else:
            raise Unreadable(f"{path} line {number} not understood: {line!r}")
    if header.get("mode") != mode or header.get("corner") != corner:
        raise Unreadable(f"{path} is for {header.get('mode')} at {header.get('corner')}")
    for title in SECTIONS:
        if title not in sections:
            raise Unreadable(f"{path} has no section '{title}'")
    if not any(re.fullmatch(r"end \d+ s", title) for title in sections):
        raise Unreadable(f"{path} ends early")
    figures = {}
    for name in FIGURES + ["unconstrained_endpoints"]:
        value = header.get(name)
        if value is None:
            raise Unreadable(f"{path} gives no {name}")
        if value == "none":
            raise Unreadable(f"{path}: no path was timed for {name}")
        try:
            figures[name] = float(value)
        except ValueError:
            raise Unreadable(f"{path}: {name} is {value!r}, not a number")
    listed = [line for line in sections["unconstrained endpoints"] if line.strip()]
    if len(listed) != figures["unconstrained_endpoints"]:
        raise Unreadable(f"{path} counts {figures['unconstrained_endpoints']:.0f} unconstrained endpoints and lists {len(listed)}")
    return header, figures, listed


def read_log(path):
    """Errors, and warnings other than the kit Liberty's own, black boxes of physical-only cells and the two clocks' period."""
    errors = []
    warnings = []
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("Error"):
            errors.append(line)
        elif line.startswith("Warning"):
            if re.match(r"Warning 1212: \S+/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port", line):
                continue
            if re.match(r"Warning 198: .* module (TAPCELL|FILLER|DECAP)\w* not found", line):
                continue
            # The two clocks' periods (1.111 and 4 ns) have no common multiple
            # within OpenSTA's search; their crossings are timed by the SDC's
            # set_max_delay -ignore_clock_latency and false hold paths, which
            # need none.
            if line == "Warning 1010: No common period was found between clocks clk_core and clk_cfg.":
                continue
            warnings.append(line)
    return errors, warnings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--unconstrained-max", type=int, default=0)
    options = parser.parse_args()

    failures = 0
    rows = []

    def result(ok, name, detail):
        nonlocal failures
        failures += not ok
        rows.append(f"{'PASS' if ok else 'FAIL'}  {name:<40} {detail}")

    for mode in options.modes:
        for corner in options.corners:
            stem = options.folder / f"{mode}_{corner}"
            key = f"flat_{mode}_{corner}"
            try:
                status = stem.with_suffix(".status").read_text().strip()
                errors, warnings = read_log(stem.with_suffix(".log"))
                if status == "124":
                    raise Unreadable(f"the session timed out, see {stem}.log")
                if status != "0":
                    raise Unreadable(f"the session ended with status {status}"
                                     + (f": {errors[0]}" if errors else f", see {stem}.log"))
                if errors:
                    raise Unreadable(f"{stem}.log: {errors[0]}")
                if warnings:
                    raise Unreadable(f"{len(warnings)} unexpected warnings, first: {warnings[0]}")
                header, figures, listed = read_report(stem.with_suffix(".rpt"), mode, corner)
            except (OSError, Unreadable) as problem:
                result(False, key, f"can't be judged: {problem}")
                continue
            for name in SLACKS:
                result(figures[name] >= 0, f"{key}_{name}", f"{figures[name]:.1f} ps")
            result(figures["unconstrained_endpoints"] <= options.unconstrained_max,
                   f"{key}_unconstrained",
                   f"{figures['unconstrained_endpoints']:.0f} endpoints, at most {options.unconstrained_max}"
                   + (f" (first {listed[0].strip()})" if listed else ""))
            rows.append(f"      {key} clocks {header['clocks']}, setup TNS {figures['setup_tns_ps']:.1f} ps, "
                        f"hold TNS {figures['hold_tns_ps']:.1f} ps")

    print("\n".join(rows))
    print(f"flat timing: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
