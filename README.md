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

The design is not signed off. Both levels are built at full size and carried
through placement. Clock trees, routing, GDS, power, IR drop and a full
`signoff run` are not done yet. The figures below come from the runs named
in the table (records in `runs/`), made on the sources of commit bff02c2,
which the flow confirms by the content hashes of each stage's inputs.

Closed:

- Specification, interface, design review (R1 to R13, four second-review
  cases and one further finding), integration notes, model-checking record.
- Both Murphi models pass in `make model` (message flow 1.6 M states in
  17 s, scheduler pipeline 3.4 M states in 33 s), and each of eleven
  planted faults is found.
- Full RTL of both levels, `NUM_QP` = 128 set from the first synthesis.
- Both benches pass every run under `signoff run --only bench`, and both
  levels pass their mutants; the slice also passes coverage.
- Both levels placed on the planned floorplan with all 48 SRAMs; the slice
  meets setup at placement.
- CI: lock, design, bench, coverage and mutants, the slice flow through
  global placement, early constraint checks of both levels and the
  floorplan and scan target check.

Open:

- The top misses setup at placement by 81.9 ps on `mbist_done` and
  `mbist_fail` (run 12), 26 ps beyond the 56 ps allowed at this stage.
- Mutants that survive within the bars, each with the reason no port test
  reaches it: the slice's header-sum gate enable stuck on (reloads the same
  value) and a producer index left out of reset (a doorbell always writes
  it before use); at the top, two extra register-queue credits, a token RAM
  read enable stuck on, `mbist_fail` ungated with fault-free memories, a
  bank write on a read of a word that is never read again, and an MBIST
  last-address case masked by the column's other slice. A lost commit
  handshake in slice 7 (top draw, mutant 107) is reachable in principle
  and has no test yet.
- Clock trees, hold repair, routing, GDS, power and IR drop, and the full
  sign-off in every mode at both levels. The slice's clock tree was built
  once (run 13): insertion 400 ps against the slice's 270 ps share, skew
  85 ps against 80 ps, and hold repair stopped at -54 ps when it ran out of
  buffers, because the 317 clock gates put gated flops seven to nine
  buffers deep. The tree under the gates must be made shallower before
  routing. Global routing was stopped unfinished and detailed routing has
  not run.
- The project's own scripts for scan shift simulation, four-state reset
  simulation, flat timing, skew and insertion across the hierarchy, SLVT
  share and hierarchical IR drop.
- The slice is 2.3 times its planned 26,000 cells, and the die grew to
  1,097 x 406 um from the planned 986 x 376 um.
- A message of a queue pair has one configured length (fixed-size message
  slots); variable-length messages would need a send-queue entry fetch.


## Targets and results

The requirements' targets and the measured results are compared in the
following table. Timing figures are at SS with placement parasitics, ideal
clocks and the typical-only SRAM models, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice throughput, power virus | 1,000 words per kilocycle | 1,000 | slice bench `test=workload` |
| Slice short-packet rate | 333 packets per kilocycle | 333 | slice bench `test=short` |
| Top throughput, power virus | 3,472 words per kilocycle | 4,051 | top bench `test=workload` |
| Slice cells | 26,000 planned (sign-off limit 52,000) | 58,957 synthesized, 57,073 placed | runs 08, 10b |
| Top's own cells | 15,000 planned (sign-off limit 30,000) | 40,727 placed, with repair buffers | run 12 |
| Slice utilization | 54% | 54.5% | run 10b |
| Slice setup at placement | within 56 ps of 1.111 ns | +4.5 ps | run 10b |
| Top setup at placement | within 56 ps of 1.111 ns | -81.9 ps | run 12 |
| Setup and hold in every mode | closed | slice after its clock tree: setup +21.6 ps, hold -54.4 ps (flow SDC, slow and fast corners); no sign-off run | run 13 |
| Static IR drop at 1.25x virus power | 3% per rail (slice 0.625%, top 2.375%) | not run | |
| Clock skew | 80 ps in a slice, 100 ps across | 85 ps in the slice (flow's own query), top not built | run 13 |
| Clock insertion delay | 595 ps (270 ps inside a slice) | 400 ps inside the slice (flow's own query) | run 13 |
| SLVT share | 35% of cells | 0.1% slice, 0.2% top | runs 10b, 12 |
| Slice mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `signoff run --only mutants` |
| Top mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | `signoff run --only mutants` |
| Slice coverage | 90% of lines and branches | pass | `signoff run --only coverage` |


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
