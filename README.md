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

![Routed top](doc/images/txs_top_gds.png)

The routed top of run 20 is shown above, streamed from its GDS with the
metals alone: eight slices in two rows (the south row mirrored) around
the spine, the slices' M6 wiring in orange, the M8 and M9 grid drawn
hollow, and the voltage and temperature monitor's keep-out at the centre.
The routed slice of run 20 is in `doc/images/txs_slice_gds.png`, and the
placed top and slice of runs 18 and 17 in `doc/images/txs_top_place.png`
and `doc/images/txs_slice_place.png`.

## Status

The design is not signed off. Both levels are routed for one round of
the detailed router, filled and streamed to GDS, and both have been run
through `signoff` (run 20). The slice's run is complete and reads
SIGNOFF OPEN: every check that fails is a row of `signoff/pending`. The
top's full run was killed for want of memory during its DRC, after 24 of its
checks had reported. Power and IR were run again once the slice's power
was on record, and LVS, routing and levels on their own, which were
stopped without a result (run 20, section 5). The figures below come from the runs named
in the table (records in `runs/`), made on the sources of commit
e1f212e, which the flow confirms by the content hashes of each stage's
inputs. Later commits change only the layout picture script, the order
of the two sign-off runs in `make signoff`, the flat-timing judge (one
warning of OpenSTA accepted by its text, run 20, section 6) and
documents.

Closed:

- Specification, interface, design review (R1 to R13, four second-review
  cases, one finding of the unit work and one of the layout), integration
  notes, model-checking record.
- Both Murphi models pass in `make model` (message flow 1.6 M states in
  17 s, scheduler pipeline 3.4 M states in 33 s), and each of eleven
  planted faults is found.
- Full RTL of both levels, `NUM_QP` = 128 set from the first synthesis.
  RTL freeze is declared at commit 746a799: later RTL changes need a reason
  from a report, a review or a failing test. The only later RTL edit is a
  comment in the top, which now says that the spine's scan segments end
  the chains (the synthesized netlist is unchanged).
- Both benches pass every run, both levels pass their mutants and their
  coverage (slice 100% of lines and 99.7% of branches, top 99.6% and
  98.7%), all in CI. The top's `commits` run catches the lost commit
  handshake of slice 7 (top mutant 107) on a 500 MHz configuration clock.
  At the specified 250 MHz the loss can't occur, since a commit is taken
  within 26 core cycles and the next one arrives at least 28 later.
- Both levels placed, routed for one round, filled and streamed to GDS
  with all 48 SRAMs (run 20). The slice's sign-off passes lock, design,
  bench, coverage, mutants, gatesim (every bench run, MBIST included, on
  the final netlist), size, equiv, rtl, structure, crossings, placement,
  macros, grid, power, parasitics, corners, sdc, constrained, exceptions
  and goals (21 checks).
- The top's sign-off passes size, structure, design, equiv, bench,
  crossings, coverage, placement, rtl, gatesim, parasitics, corners,
  power, grid, macros, exceptions, constrained, sdc and mutants (run 20).
  Equiv and rtl pass since the spine's scan segments were moved to the
  ends of the chains; the reset crossing passes on slice views written
  with `test_mode` held at 0.
- Scan shift passes on both final netlists: the slice's 8 chains (4,112
  cycles) and the top's 9 chains with eight slices (34,204 cycles, run
  20). The SLVT share is 4.1% of the chip's standard cells (run 20).
- The top's clock tree, built by hand to 16 spine taps and the eight
  slice pins, puts the spine's flops at a mean of 670.1 ps and the
  slices' at 666.0 ps on the routed slice views (run 20).
- The project's own checks exist and each rejects its bad case: scan
  shift through every chain, four-state reset simulation, flat timing,
  clock figures, SLVT share, utilization, hierarchical IR drop, and the
  floorplan and scan target check.

Open (each miss is also a row of `signoff/pending`):

- Routing: one router round leaves 47,598 violations in the slice and
  52,624 in the top (run 20), mostly M2 end-of-line keep-outs, shorts and
  cut spacing where pins are reached; the top's lie mostly in the spine's
  west half, around the read-request skid buffers. A slice route with no
  limit still held about 10,000 violations in its third round after 2.3
  hours (run 17). The slice needs more signal layers or fewer cells to
  route clean.
- Slice sign-off (run 20): routing, LVS (2,398 shorts), DRC (13 of 16
  rule items), slack (setup -25.9 ps, hold -15.7 ps), electrical (665
  pins over the slew limit), clocks (port skew 87 ps against 55.6 ps) and
  IR drop (1.30% on VSS against the slice's 0.5%) are open. The slice
  draws 62.7 mW at the workload, 38.1 mW of it in the SRAMs.
- Top sign-off (run 20): slack (setup -25.0 ps on five read-request
  endpoints, hold -3.6 ps on five scan links), electrical (733 pins over
  the slew limit, and 46 inputs that meet logic with no buffer, since the
  top's flow buffers no port), clocks (port skew 68.5 ps, clock slew
  115 ps at TT on nine flops) and IR drop fail. With each slice drawing
  the 62.7 mW of its own run, the top draws 568.7 mW and drops 2.06% on
  VDD against 1.9% (a run of power and IR on their own, after the full
  run's power check had read the slices as drawing nothing while the
  slice's own run was still in progress; `make signoff` now runs the top
  after the slice).
- The top's DRC, LVS and routing checks have no result (run 20). The
  full run's process, running DRC's windows and the routing trace
  together, grew to 46 GB resident and was killed at DRC window 531 of
  902. The routing trace, run again without DRC, grew in virtual size by
  about 1.9 GB a minute, to 39 GB resident and 86 GB virtual in 45
  minutes, without a result and was stopped. Routing is listed as sign-off that can't serve the design on
  this machine (a row beginning 'tool:'); DRC was not run on its own, so
  it stays a plain open row. The one-round route's shorts may weigh on
  the trace. No check of the top's own wiring stands in: each slice's
  layout is covered by the slice's own run, and the router's report
  counts 52,624 violations at the top.
- Clock figures: slice insertion 352.0 ps against its 270 ps share and
  slice skew 86.9 ps against 80 ps (run 17); the spine's flops at 620.0
  to 727.5 ps against 595 ps of insertion and 100 ps of skew across the
  hierarchy (run 20). The south slice pins are 668 um of route from the
  port, so the trunk alone takes about 360 ps.
- Own checks on the routed levels (run 20): flat timing fails with setup
  -27.4 ps at SS (the raw reset's maximum delay into slice 3's reset
  tree) and hold -34.3 ps at FF (`egress0_tready` into slice 0), and one
  unconstrained endpoint in shift; clock figures fail on every limit
  (slice pins 359.8 to 399.1 ps after the port, 789.5 ps to the latest
  flop, 203.7 ps of skew across the hierarchy); hierarchical IR drop on
  VDD reaches 2.47% at slice 3 against 2.4%; the slice's utilization is
  58.82% against 54% within 3 points. Scan shift and SLVT share pass.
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
| Top's own cells | 15,000 planned (sign-off limit 30,000) | 40,162 placed, 52,606 routed | run 20 |
| Slice utilization | 54% | 55.1% placed, 58.8% routed | run 20 |
| Slice setup and hold | met in every mode | setup -25.9 ps, hold -15.7 ps at sign-off after one router round | run 20 |
| Top setup and hold | met in every mode | setup -25.0 ps, hold -3.6 ps at sign-off after one router round (slices as their views) | run 20 |
| Static IR drop at 1.25x virus power | 3% per rail (slice 0.625%, top 2.375%) | slice 1.30% (VSS) and 1.14% (VDD), top 2.06% (VDD), hierarchy 2.47% (VDD, slice 3) at virus power | run 20 |
| Clock skew | 80 ps in a slice, 100 ps across | 86.9 ps in the slice after its tree, 127 ps at sign-off; spine 620.0 to 727.5 ps | runs 17b, 20 |
| Clock insertion delay | 595 ps (270 ps inside a slice) | 352.0 ps inside the slice, 727.5 ps to the latest spine flop | runs 17b, 20 |
| Slice power at the workload | about 57 mW planned | 62.7 mW (38.1 mW SRAM) | run 20 |
| SLVT share | 35% of cells | 4.1% slice, 4.0% top, 4.1% chip | run 20 (`make slvt-share`) |
| Slice mutants | 85% of 30, 70% of 20 | 100% and 90% of the control draw | run 19 |
| Top mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | run 20 |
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
| `make signoff`     | both levels to GDS, `signoff run` of each (the top after the slice) and the own checks (hours; run as `make -k`; on a 48 GB machine the top's run was killed for want of memory, run 20) |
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
made from `SLICE_VIEW_DB`, by default the routed slice (run 20).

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
