#!/usr/bin/env python3
# ----------------------------------------------------------------
# reset_x.py  four-state reset simulation in Icarus
# ----------------------------------------------------------------

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent
sys.path.insert(0, str(HERE.parent / "scan"))
from scan_shift import cell_models, netlist  # noqa: E402

DESIGNS = {"slice": "designs/txs_slice.json", "top": "design.json"}


def fail(message):
    print(f"reset_x: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--design", help="database (.odb) or netlist in place of the RTL")
    parser.add_argument("--slice-design", help="slice database or netlist under a top netlist")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()

    started = time.time()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # ------------------------------------------------------------
    # Sources
    # ------------------------------------------------------------

    macros = sorted(str(path) for path in (REPOSITORY / "macros").glob("*.sv"))
    if options.design:
        sources = [netlist(options.design, options.level, out, None, 2)]
        if options.level == "top":
            if not options.slice_design:
                fail("a top netlist needs --slice-design")
            sources.append(netlist(options.slice_design, "slice", out, None, 2))
        sources = [cell_models(out)] + macros + sources
        view = "netlist"
    else:
        files = json.load(open(REPOSITORY / DESIGNS[options.level]))["files"]
        root = REPOSITORY
        if options.patch:
            root = out / "patched"
            shutil.rmtree(root, ignore_errors=True)
            for name in files:
                (root / name).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(REPOSITORY / name, root / name)
            with open(options.patch) as patch:
                if subprocess.run(["patch", "-p1", "-d", str(root)], stdin=patch).returncode != 0:
                    fail(f"{options.patch} does not apply")
        sources = macros + [str(root / name) for name in files]
        view = "RTL"
    sources += [str(HERE.parent / "scan" / "asap7_icg.v"), str(HERE / "reset_x_tb.sv")]

    # ------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------

    binary = out / "reset_x.vvp"
    defines = ["-DTOP"] if options.level == "top" else []
    with open(out / "compile.log", "w") as log:
        status = subprocess.run(["iverilog", "-g2012", *defines, "-s", "reset_x_tb", "-o", str(binary), *sources],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"iverilog exited with {status}, see {out / 'compile.log'}")
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=options.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        fail(f"no result within {options.timeout} s")
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("reset_x:")]
    for line in lines:
        print(line)

    seconds = time.time() - started
    if result.returncode != 0 or not lines or not lines[-1].startswith("reset_x: PASS"):
        fail(f"{options.level} {view}, {seconds:.0f} s")
    print(f"reset_x: PASS {options.level} {view}, {seconds:.0f} s")


if __name__ == "__main__":
    main()
