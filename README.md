# Cloudberry-TXS

Cloudberry-TXS is the transmit scheduler and packet builder of a two-port
400G RDMA NIC in ASAP7 at 900 MHz. Eight identical transmit slices, each
hardened once and placed eight times, sit under one top whose spine routes
doorbells and rate updates, arbitrates host reads, fans out the 1,024-bit
completion bus and decodes configuration packets. Each slice picks one of its
resident queue pairs every three cycles by weighted round robin, checks its
token bucket, fetches the segment from host memory into an 8 KB staging
buffer and sends it as a RoCEv2 packet on a 256-bit AXI4-Stream. Every slice
holds six SRAM macros, 48 in all.

![Placed top](doc/images/txs_top_place.png)

The placed top of run 18 is shown above: eight slices in two rows (the
south row mirrored) around the spine, with the voltage and temperature
monitor keep-out in red. The placed slice of run 17 is in
`doc/images/txs_slice_place.png`, and its GDS after one router round
(run 19) in `doc/images/txs_slice_gds.png`.

## Status

The design is not signed off. Both levels are routed in detail for one
round of the router. The slice is streamed to GDS and run through
`signoff` in full as it stands, so that every class of its misses is
known. The top's route stage did not finish its reports, so the top has
no GDS or sign-off run yet. The figures below come from the runs named
in the table (records in `runs/`), made on the sources of commit
ff38abd, which the flow confirms by the content hashes of each stage's
inputs.

Closed:

- Specification, interface, design review (R1 to R13, four second-review
  cases, one finding of the unit work and one of the layout), integration
  notes, model-checking record.
- Both Murphi models pass in `make model` (message flow 1.6 M states in
  17 s, scheduler pipeline 3.4 M states in 33 s), and each of eleven
  planted faults is found.
- Full RTL of both levels, `NUM_QP` = 128 set from the first synthesis.
  RTL freeze is declared at commit 746a799: later RTL changes need a reason
  from a report, a review or a failing test.
- Both benches pass every run, both levels pass their mutants and their
  coverage (slice 100% of lines and 99.7% of branches, top 99.6% and
  98.7%), all in CI. The top's `commits` run catches the lost commit
  handshake of slice 7 (top mutant 107) on a 500 MHz configuration clock.
  At the specified 250 MHz the loss can't occur, since a commit is taken
  within 26 core cycles and the next one arrives at least 28 later.
- Both levels placed on the planned floorplan with all 48 SRAMs. The slice
  is placed at a density of 0.50, which spreads its logic over the core
  (run 17).
- Top clock tree by hand to 16 spine taps and the eight slice pins: the
  slices' and the spine's flops meet at a mean of 665 ps (run 18).
- The top's M8 straps meet both rows of slices at the same points, and the
  slice's IR run is fed at its 288 VDD and 312 VSS V7 feed points
  (`signoff/feeds.tcl`, which stops unless all eight copies agree).
- The project's own checks exist and each rejects its bad case: scan
  shift through every chain, four-state reset simulation, flat timing,
  clock figures, SLVT share, utilization, hierarchical IR drop, and the
  floorplan and scan target check.

Open (each miss is also a row of `signoff/pending`):

- Both levels are routed for one round of the detailed router only (run
  19): 47,598 router violations in the slice and 50,218 in the top, mostly
  M2 end-of-line keep-outs, shorts and cut spacing where the pins are
  reached. A slice route with no limit still held about 10,000 violations
  in its third round after 2.3 hours (run 17). The slice needs more signal
  layers or fewer cells to route clean.
- Slice sign-off (run 19, full run on the one-round route): lock, design,
  bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, grid, power, parasitics, corners, sdc,
  constrained, exceptions and goals pass.
  Routing, LVS (2,398 shorts), DRC (13 of 16 rule items), slack (setup
  -25.9 ps, hold -15.7 ps), electrical (665 pins over the slew limit) and
  IR drop (1.27% against the slice's 0.5%) fail, and clocks fails on port
  skew (87 ps against 55.6 ps). Each is now a row of `signoff/pending`;
  the run's verdict read SIGNOFF FAIL because the rows were added after
  it, and it was not run again. The slice draws 62.7 mW at the workload,
  38.1 mW of it in the SRAMs.
- The top's route stage wrote its routed database but was stopped in its
  reports, which ran on one thread after fill placed 5.2 million filler
  cells (run 19). The top has no GDS and no full `signoff run` yet. A logic
  trial on an unrouted top found the spine's scan segments ahead of slice
  0, which rewire `u_slice0`'s `scan_in` pins that sign-off can't list as
  inserted, so `equiv` and `rtl` will fail until the segments move to the
  chain ends.
- The top was built on slice views from the slice's tree stage
  (`SLICE_VIEW_DB=build/txs_slice/5_cts.odb`), not from the routed slice.
- Clock figures: slice insertion 352.0 ps against its 270 ps share and
  slice skew 86.9 ps against 80 ps (run 17); the spine's flops at 631 to
  787 ps and the slices' at a mean of 666 ps against 595 ps of insertion
  and 100 ps of skew across the hierarchy (run 18). The south slice pins
  are 668 um of route from the port, so the trunk alone takes about
  360 ps.
- Flat timing, clock figures across the hierarchy and hierarchical IR drop
  have run only on placed databases. Scan shift passes on the slice's
  final netlist (8 chains of 1,991 to 1,992 flops, 4,112 cycles) and on
  the top's routed database with it (9 chains, 34,204 cycles); the top's
  final netlist is not written yet.
- Mutants that survive within the bars, each with the reason no port test
  reaches it: the slice's header-sum gate enable stuck on (reloads the same
  value) and a producer index left out of reset (a doorbell always writes
  it before use); at the top, two extra register-queue credits, a token RAM
  read enable stuck on, `mbist_fail` ungated with fault-free memories, a
  bank write on a read of a word that is never read again, and an MBIST
  last-address case masked by the column's other slice.
- The slice is 2.3 times its planned 26,000 cells, and the die grew to
  1,097 x 406 um from the planned 986 x 376 um.
- A message of a queue pair has one configured length (fixed-size message
  slots); variable-length messages would need a send-queue entry fetch.

## Targets and results

The requirements' targets and the measured results are compared in the
following table. Timing figures are at SS, with placement or global-route
parasitics unless sign-off is named, and with the typical-only SRAM
models, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice throughput, power virus | 1,000 words per kilocycle | 1,000 | slice bench `test=workload` |
| Slice short-packet rate | 333 packets per kilocycle | 333 | slice bench `test=short` |
| Top throughput, power virus | 3,472 words per kilocycle | 4,051 | top bench `test=workload` |
| Slice cells | 26,000 planned (sign-off limit 52,000) | 58,957 synthesized, 64,436 routed | runs 08, 17c |
| Top's own cells | 15,000 planned (sign-off limit 30,000) | 40,150 placed, 47,306 at global route | runs 18a, 18c |
| Slice utilization | 54% | 55.1% placed, 58.8% routed | runs 17a, 19 |
| Slice setup and hold | met in every mode | setup -25.9 ps, hold -15.7 ps at sign-off after one router round | run 19 |
| Top setup and hold | met in every mode | setup -32.0 ps, hold -11.7 ps at global route | run 18c |
| Static IR drop at 1.25x virus power | 3% per rail (slice 0.625%, top 2.375%) | slice 1.27% (VSS) and 1.14% (VDD) at virus power; top not run | run 19 |
| Clock skew | 80 ps in a slice, 100 ps across | 86.9 ps in the slice after its tree, 127 ps at sign-off; spine 631 to 787 ps | runs 17b, 19, 18b |
| Clock insertion delay | 595 ps (270 ps inside a slice) | 352.0 ps inside the slice, 787 ps to the latest spine flop | runs 17b, 18b |
| Slice power at the workload | about 57 mW planned | 62.7 mW (38.1 mW SRAM) | run 19 |
| SLVT share | 35% of cells | 3.9% slice, 2.9% top | runs 19, 18c |
| Slice mutants | 85% of 30, 70% of 20 | 100% and 90% of the control draw | run 19 |
| Top mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 99.6% and 98.7% | `signoff run --only coverage` |

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script a stage, with
a database saved after each stage (`build/LEVEL/N_stage.odb`). A stage is
rerun when the content of its inputs or its settings changes, not their
dates. `build/` may be a link to a folder elsewhere.

| Command            | Result                                                              |
|--------------------|---------------------------------------------------------------------|
| `make synth-slice` | synthesized slice netlist, `build/txs_slice/1_synth.v`              |
| `make slice-place` | slice floorplan, power grid and placement, `build/txs_slice/4_place.odb` |
| `make slice-cts`   | slice clock tree with setup and hold repair, `build/txs_slice/5_cts.odb` |
| `make slice-groute`| slice global route with repair, `build/txs_slice/6_groute.odb`       |
| `make slice-route` | slice detailed route and fill, `build/txs_slice/7_final.odb`         |
| `make slice-gds`   | slice `final.odb`, `final.v`, `7_final.def` and `final.gds`          |
| `make slice-views` | slice LEF and slow and fast Liberty for the top, from `SLICE_VIEW_DB` (default the routed slice) |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-gds` | the same stages of the top |
| `make signoff`     | both levels to GDS, `signoff run` of each and the own checks (hours; run as `make -k`) |
| `make ci-place`    | slice through global placement with the flow's own checks (CI)      |
| `make model`       | both Murphi models and their planted faults (not in CI)             |
| `make images`      | layout pictures in `doc/images/`                                    |

Settings for a first pass: `SLICE_DROUTE_END_ITER` and `TOP_DROUTE_END_ITER`
stop the detailed router after that many rounds (0, one round, by
default in this pass), `TOP_SETUP_FLOOR_PS` and `TOP_OVERFLOW_LIMIT` set
the setup slack and the count of gcell edges over below which the top's
detailed route refuses to start (-50 ps and 20), and `ROUTE_THREADS` and
`TOP_ROUTE_THREADS` pin each level's thread count (8 and 6), which is
part of every stage's settings. The top's stages read the slice views
made from `SLICE_VIEW_DB`. The runs of this pass set it to
`build/txs_slice/5_cts.odb` on the command line.

The project's own checks, each with a rejected bad case:

| Command                  | Check                                                             |
|--------------------------|-------------------------------------------------------------------|
| `make scan-shift-slice`, `scan-shift-top` | a pattern through every scan chain of the final netlist, length and polarity against the chain report |
| `make reset-x`           | four-state Icarus run: no control output unknown after reset (RTL of both levels) |
| `make flat-timing`       | OpenSTA across the hierarchy, every mode at SS and FF              |
| `make clock-figures`     | insertion and skew in a slice and across the hierarchy             |
| `make slvt-share`        | SLVT share of cells, at most 35%                                   |
| `make utilization`       | utilization of the slice and the top                               |
| `make hier-ir`           | top drop at each slice plus the slice's own, at most 2.4%          |
| `make check-bad-sim`, `check-bad-hier` | each check above rejects its bad case             |

Tools needed: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Debian's `rumur` for `make model`, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. `.ci/run` runs lock, design, bench,
coverage and mutants of both levels, the slice flow through global
placement, the early constraint checks of both levels and the floorplan and
scan target check with its rejected case.

## Contents

| Path            | Contents                                                        |
|-----------------|-----------------------------------------------------------------|
| `rtl/`          | SystemVerilog RTL, one module a file                            |
| `macros/`       | behavioural models of the three SRAM macros                      |
| `model/`        | reference model package and the Murphi models                    |
| `tb/`           | self-checking testbenches of the slice and the top               |
| `constraints/`  | SDC by level and mode (`func`, `shift`, `mbist`, and the flow's) |
| `flow/`         | synthesis, floorplan, power grid, placement, scan, clock tree, routing and GDS scripts |
| `signoff/`      | sign-off configurations, locked limits and the pending list      |
| `doc/`          | specification, interface, design review, model checking, integration notes |
| `runs/`         | table of runs and a record of each run that decided something    |
| `tests/`        | the project's own checks (floorplan, scan shift, reset, hierarchy figures) and their rejected cases |
