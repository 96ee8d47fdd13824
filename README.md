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

The placed top is shown above: eight slices in two rows (the south row
mirrored) around the spine, with the voltage and temperature monitor
keep-out in red. The placed slice is in `doc/images/txs_slice_place.png`.

## Status

The design is not signed off. Both levels are carried through clock tree
and global route, and the slice through two rounds of detailed routing.
Neither level has a routed database, a GDS or a full `signoff run` yet.
The figures below come from the runs named in the table (records in
`runs/`), made on the sources of commit dde46cf, which the flow confirms by
the content hashes of each stage's inputs.

Closed:

- Specification, interface, design review (R1 to R13, four second-review
  cases, one finding of the unit work and one of the layout), integration
  notes, model-checking record.
- Both Murphi models pass in `make model` (message flow 1.6 M states in
  17 s, scheduler pipeline 3.4 M states in 33 s), and each of eleven
  planted faults is found.
- Full RTL of both levels, `NUM_QP` = 128 set from the first synthesis.
- Both benches pass every run, both levels pass their mutants and their
  coverage (slice 100% of lines and 99.7% of branches, top 99.6% and
  98.7%), all in CI.
- Both levels placed on the planned floorplan with all 48 SRAMs (the
  slice's completion pins moved off the staging banks, design review L1),
  and both meet setup at placement (slice +18.2 ps, top +22.7 ps).
- Slice clock tree in SLVT with the staging banks on an early tap, skew
  76 ps, hold met after the tree; slice global route with one gcell edge
  one track over.
- The project's own checks exist and each rejects its bad case: scan
  shift through every chain, four-state reset simulation, flat timing,
  clock figures, SLVT share, utilization, hierarchical IR drop, and the
  floorplan and scan target check. Scan shift passes on the global-route
  databases of both levels, and the reset simulation passes on both RTLs.

Open (each miss is also a row of `signoff/pending`):

- The slice's detailed route left 14,442 violations after two rounds of
  about an hour each (run 16), mostly end-of-line keep-outs and shorts on
  M2 and M3 where the pins are reached, and was stopped. There is no
  routed slice, GDS or sign-off run of the slice yet.
- The top's spine tree spreads its flops over 495 to 817 ps (run 15):
  insertion misses 595 ps and skew misses 100 ps across the hierarchy, and
  the top's global route misses setup by 148.8 ps from that spread. The
  top is not routed in detail, so it has no GDS and no sign-off run.
- Slice insertion is 332.5 ps against its 270 ps share.
- Flat timing, clock figures across the hierarchy and hierarchical IR drop
  have run only on placed databases, and the top's scan shift only up to
  its tree, because the top is not routed.
- Mutants that survive within the bars, each with the reason no port test
  reaches it: the slice's header-sum gate enable stuck on (reloads the same
  value) and a producer index left out of reset (a doorbell always writes
  it before use); at the top, two extra register-queue credits, a token RAM
  read enable stuck on, `mbist_fail` ungated with fault-free memories, a
  bank write on a read of a word that is never read again, and an MBIST
  last-address case masked by the column's other slice. A lost commit
  handshake in slice 7 (top draw, mutant 107) is reachable in principle
  and has no test yet.
- The slice is 2.3 times its planned 26,000 cells, and the die grew to
  1,097 x 406 um from the planned 986 x 376 um.
- A message of a queue pair has one configured length (fixed-size message
  slots); variable-length messages would need a send-queue entry fetch.
- RTL is not frozen: the top's tree and the slice's routing may still call
  for RTL changes.

## Targets and results

The requirements' targets and the measured results are compared in the
following table. Timing figures are at SS with placement or global-route
parasitics and the typical-only SRAM models, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice throughput, power virus | 1,000 words per kilocycle | 1,000 | slice bench `test=workload` |
| Slice short-packet rate | 333 packets per kilocycle | 333 | slice bench `test=short` |
| Top throughput, power virus | 3,472 words per kilocycle | 4,051 | top bench `test=workload` |
| Slice cells | 26,000 planned (sign-off limit 52,000) | 58,957 synthesized, 64,642 at global route | runs 08, 14c |
| Top's own cells | 15,000 planned (sign-off limit 30,000) | 40,433 placed, 51,647 at global route | runs 15a, 15c |
| Slice utilization | 54% | 55.0% placed, 58.8% at global route | runs 14a, 14c |
| Slice setup and hold | met in every mode | setup -2.8 ps, hold -15.0 ps at global route; not routed (14,442 router violations after two rounds) | runs 14c, 16 |
| Top setup and hold | met in every mode | setup -148.8 ps, hold -10.0 ps at global route | run 15c |
| Static IR drop at 1.25x virus power | 3% per rail (slice 0.625%, top 2.375%) | not run | |
| Clock skew | 80 ps in a slice, 100 ps across | 76 ps in the slice, spine alone 323 ps | runs 14b, 15b |
| Clock insertion delay | 595 ps (270 ps inside a slice) | 332.5 ps inside the slice, 817 ps to the latest spine flop | runs 14b, 15b |
| SLVT share | 35% of cells | 3.8% slice, 2.8% top | runs 14b, 15b |
| Slice mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `signoff run --only mutants` |
| Top mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | `signoff run --only mutants` |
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
stop the detailed router after that many rounds, and `TOP_SETUP_FLOOR_PS`
lowers the setup slack below which the top's detailed route refuses to
start (-50 ps by default).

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
