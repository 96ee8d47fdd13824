#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py  shift simulation through every scan chain
# ----------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent
SLICES = 8
PROBE = 64
SIMULATORS = {"verilator": ["verilator"], "icarus": ["iverilog", "vvp"]}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    if status != 0:
        fail(f"{Path(command[0]).name} exited with {status}, see {log}")


def chain_lengths(report):
    if not Path(report).is_file():
        fail(f"no chain report {report}")
    counts = Counter()
    for number, line in enumerate(open(report), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"unparsed line {number} of {report}: {line.strip()}")
        counts[int(fields[0])] += 1
    return counts


def netlist(source, name, out, edit, threads):
    if not Path(source).is_file():
        fail(f"no database or netlist {source}")
    if not source.endswith(".odb"):
        return source
    target = out / f"{name}.v"
    env = dict(os.environ, IN_DB=source, OUT_NETLIST=str(target), EDIT=edit or "")
    run(["openroad", "-no_splash", "-exit", "-threads", str(threads), str(HERE / "write_netlist.tcl")],
        out / f"{name}_netlist.log", env)
    return str(target)


def scan_width(path):
    widths = re.findall(r"output\s*\[(\d+):0\]\s*scan_out\s*;", open(path).read())
    return int(widths[0]) + 1 if len(widths) == 1 else None


# Cell models come from the kit's Liberty, so every threshold flavour is covered.
def cell_models(out):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    commands = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("SIMPLE", "INVBUF", "AO", "OA", "SEQ"):
            found = sorted(kit.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no Liberty for {group} {flavour} in {kit}")
            commands.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {found[0]}")
    target = out / "asap7_cells.v"
    run(["yosys", "-q", "-p", "; ".join(commands + [f"write_verilog -noattr {target}"])], out / "cells.log")
    return str(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--design", required=True, help="database (.odb) or netlist of the level")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--slice-design", help="slice database or netlist under the top")
    parser.add_argument("--slice-chains", help="slice chain report under the top")
    parser.add_argument("--edit", help="Tcl applied to the database before the netlist is written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    # Icarus keeps four states but takes about ten minutes on the slice.
    parser.add_argument("--simulator", choices=sorted(SIMULATORS), default="verilator")
    options = parser.parse_args()

    started = time.time()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("openroad", "yosys", *SIMULATORS[options.simulator]):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # ------------------------------------------------------------
    # Expected chains
    # ------------------------------------------------------------

    own = chain_lengths(options.chains)
    if options.level == "slice":
        chains = SLICES
        expected = [own[chain] for chain in range(chains)]
    else:
        if not options.slice_design or not options.slice_chains:
            fail("the top needs --slice-design and --slice-chains")
        chains = SLICES + 1
        inner = chain_lengths(options.slice_chains)
        if set(inner) != set(range(SLICES)):
            fail(f"slice report holds chains {sorted(inner)}, expected 0 to {SLICES - 1}")
        expected = [own[chain] + SLICES * inner[chain] for chain in range(SLICES)] + [own[SLICES]]
    if set(own) != set(range(chains)):
        fail(f"chain report holds chains {sorted(own)}, expected 0 to {chains - 1}")

    # ------------------------------------------------------------
    # Netlists and models
    # ------------------------------------------------------------

    sources = [netlist(options.design, options.level, out, options.edit, options.threads)]
    if scan_width(sources[0]) != chains:
        fail(f"{sources[0]} has {scan_width(sources[0])} scan outputs, expected {chains}")
    if options.level == "top":
        sources.append(netlist(options.slice_design, "slice", out, None, options.threads))
        if scan_width(sources[1]) != SLICES:
            fail(f"{sources[1]} has {scan_width(sources[1])} scan outputs, expected {SLICES}")
        instances = len(re.findall(r"^\s*txs_slice\s", open(sources[0]).read(), re.MULTILINE))
        if instances != SLICES:
            fail(f"top netlist holds {instances} slice instances, expected {SLICES}")
    models = [cell_models(out), str(HERE / "asap7_icg.v")] + sorted(str(path) for path in (REPOSITORY / "macros").glob("*.sv"))

    # ------------------------------------------------------------
    # Stimulus
    # ------------------------------------------------------------

    # A pseudo-random stream of its own on each chain is matched at exactly
    # one offset, and a crossed or swapped chain fails to match.
    cycles = 2 * max(expected) + 2 * PROBE
    generator = random.Random(options.seed)
    streams = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(chains)]
    stimulus = out / "stimulus.txt"
    response = out / "response.txt"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[chain][cycle] for chain in reversed(range(chains))) + "\n")

    # ------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------

    defines = [f"-DCHAINS={chains}", f"-DCYCLES={cycles}", f'-DSTIMULUS="{stimulus}"', f'-DRESPONSE="{response}"']
    if options.level == "top":
        defines.append("-DTOP")
    files = [*models, *sources, str(HERE / "scan_shift_tb.sv")]
    if response.exists():
        response.unlink()
    if options.simulator == "icarus":
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift.vvp"), *defines, *files],
            out / "iverilog.log")
        run(["vvp", "-n", str(out / "scan_shift.vvp")], out / "simulation.log")
    else:
        # The model runs for seconds, so its C++ is built without optimization,
        # which halves the build. The data-flow optimizer is left out because
        # it took most of an hour on the top.
        build = out / "verilator"
        flags = ["-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

        # The slice is built once as a block of its own and placed eight times.
        if options.level == "top":
            blocks = out / "blocks.vlt"
            blocks.write_text('`verilator_config\nhier_block -module "txs_slice"\n')
            flags += ["--hierarchical", str(blocks)]
        run(["verilator", "--binary", "--timing", "-j", str(options.threads), "--threads", "1", *flags,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
             "--top-module", "scan_shift_tb", "--Mdir", str(build), *defines, *files], out / "verilator.log")
        run([str(build / "Vscan_shift_tb")], out / "simulation.log")
    lines = [line.strip() for line in open(response)] if response.exists() else []
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        fail(f"response holds {len(lines)} of {cycles} cycles")

    # ------------------------------------------------------------
    # Lengths and polarity
    # ------------------------------------------------------------

    table = [f"{'chain':>5}  {'report':>7}  {'measured':>8}  {'polarity':>8}  result"]
    failures = 0
    for chain in range(chains):
        sent = streams[chain]
        seen = "".join(line[chains - 1 - chain] for line in lines)
        inverted = sent.translate(str.maketrans("01", "10"))
        probe = seen[-PROBE:]
        matches = []
        for flipped, text in ((0, sent), (1, inverted)):
            start = text.find(probe)
            while start >= 0:
                length = cycles - PROBE - start
                if length > 0 and seen[length:] == text[:cycles - length]:
                    matches.append((length, flipped))
                start = text.find(probe, start + 1)
        if matches:
            length, inverting = min(matches)
            measured = str(length)
            polarity = "inverted" if inverting else "true"
            if inverting != length % 2:
                result = "FAIL polarity"
            elif length != expected[chain]:
                result = "FAIL length"
            else:
                result = "pass"
        else:
            # Only Icarus shows unknown bits, and a match leaves none.
            unknown = sum(bit not in "01" for bit in seen[expected[chain]:])
            measured, polarity = "-", "-"
            result = f"FAIL {unknown} unknown bits" if unknown else "FAIL pattern not found"
        failures += result != "pass"
        table.append(f"{chain:>5}  {expected[chain]:>7}  {measured:>8}  {polarity:>8}  {result}")
    print("\n".join(table))
    (out / "chains.txt").write_text("\n".join(table) + "\n")

    seconds = time.time() - started
    if failures:
        fail(f"{failures} of {chains} chains, {cycles} cycles, {seconds:.0f} s")
    print(f"scan_shift: PASS {options.level}, {chains} chains, {cycles} cycles, {seconds:.0f} s")


if __name__ == "__main__":
    main()
