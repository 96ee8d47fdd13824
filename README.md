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

The routed top of run 26 is shown above (its final GDS after the ECO
stage, with run 26's slice GDS inside; `make gds-images`), drawn from the GDS
with the metals alone: eight slices in two rows (the south row mirrored)
around the spine, the slices' M6 wiring in orange, the M8 and M9 grid
drawn hollow, and the voltage and temperature monitor's keep-out at the
centre. The routed slice of run 24 (two router rounds and its ECO stage,
from its final GDS) is in `doc/images/txs_slice_gds.png`, and the placed
top and slice of run 23 in `doc/images/txs_top_place.png` and
`doc/images/txs_slice_place.png`.

## Status

The design is not signed off. The figures here come from runs 26, 25 and
24 unless another run is named.

Run 26 (`runs/26_rebuild_signoff.rst`) is the newest. It rebuilt both
levels from an empty folder on a new machine, on the sources of commit
2c9d13c; every stage up to the detailed route gave runs 23 and 24's
figures to the last digit. The slice's ECO stage then ran for the first
time with electrical repair first and regressed: setup -827.3 ps and
32,589 router violations, against -45.4 ps and 16,968 in run 24. Its full
`signoff run` reads SIGNOFF FAIL on the record check alone (its figures
against run 24's recorded ones), with routing, LVS, DRC, slack, clocks,
electrical and IR open. The top's ECO stage and GDS ran on that slice's
views, and `signoff run signoff/txs_top.toml` ran every check but lvs
(`--only`, twelve jobs) to its verdict line, DRC included for the first
time since run 21: 21 checks pass; slack (setup -42.5 ps, hold -3.6 ps at
FF), electrical, clocks, IR (VSS 1.918% against 1.9%), routing, DRC
(11,283 markers) and levels are open on their rows of `signoff/pending`,
and record fails (the top has no recorded figures; its row is now in
`signoff/pending` too). The top's lvs, tried again on its own, took the
machine to 77 GB of memory and swap in 20 minutes without a result and
was stopped, so its row still begins 'tool:'.

Two flow changes came out of run 26 and were committed after the stages
that they change had run. The slice's ECO stage leaves electrical repair
out (commit 67f5474): on the same routed slice, in a scratch folder, it
then gave run 24's ECO stage exactly (-45.4 ps, +8.7 ps of hold, 16,968
violations). The top's clock leaves are split in two dimensions with every
group behind its own buffer (commit 3b6acc2): at global route the worst
clock slew fell from 236.9 ps to 51.5 ps on the flow's estimate at SS,
but the new tree has not been routed. A `make` from this commit therefore
reruns the slice's ECO stage, its GDS and views, and the top from its
tree; the stages are confirmed by the content hashes of their inputs.

Run 25 (`runs/25_top_eco_signoff.rst`) made the top's ECO stage route
every signal net again from its guides and repair slew before timing
(commit 832615b); its sign-off run of the top (setup -17.2 ps, hold
-2.9 ps) was stopped during DRC. Run 24 (`runs/24_eco_signoff.rst`) took
run 23's routed slice through the ECO stage of commit 6f88fb3 and a full
`signoff run` of the slice: SIGNOFF OPEN, 21 checks pass. The slice
figures below are run 24's (the ECO stage that the flow runs again now)
with run 26's named beside them; the top's are run 26's unless another
run is named.

Run 22 (slice of run 20, top of run 22) is the last that reached GDS at
both levels with the older flow. Its top gave DRC on its own (run 21, on
run 20's layout), and the figures named after runs 20 to 22 below come
from the sources of commits e1f212e (run 20), ff7652e (run 22) and
ff5a7a6 (run 21). Run 23 (`runs/23_two_rounds_eco.rst`) set the slice's
outline, global-route repair in rounds, two router rounds in the slice
and the ECO stage.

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
- Both levels placed, routed, filled and streamed to GDS with all 48
  SRAMs (runs 20 and 22 after one router round; the slice of run 24
  after two rounds and its ECO stage; the tops of runs 25 and 26 after
  one round and their ECO stage's round; both levels again from an empty
  folder in run 26). The slice's full sign-off on run
  24's final database passes lock, design, bench, coverage, mutants,
  gatesim (every bench run, MBIST included, on the final netlist), size,
  equiv, rtl, structure, crossings, placement, macros, grid, power,
  parasitics, corners, sdc, constrained, exceptions and goals (21
  checks), as in run 20.
- The top's sign-off on its own configuration passes lock, size,
  structure, design, equiv, bench, crossings, coverage, placement, rtl,
  gatesim, grid, macros, parasitics, corners, power, mutants, exceptions,
  constrained, sdc and goals on run 26's final database and GDS (21
  checks, in a run of every check but lvs that reached its verdict line;
  lvs has no result, see Open).
- IR drop at the top met its 1.9% on both rails in runs 21 and 22 (VSS
  1.59%, VDD 1.15%), since the two bump arrays were centred on the die
  and each rail got 22 columns by 8 rows; runs 24 to 26 read VDD 1.24%
  and miss on VSS (see Open). The hierarchical drop (top
  drop at each slice plus the slice's own) was at most 2.216% on VDD and
  2.000% on VSS against 2.4% in run 22; since run 24 it fails on VDD (see
  Open). The maps are
  `doc/images/txs_top_ir_VDD.png` and `txs_top_ir_VSS.png` (run 26, the
  top's final database) and `txs_slice_ir_VDD.png` and
  `txs_slice_ir_VSS.png` (run 26, the slice's final database), made by
  `make ir-maps` from sign-off's `ir/` folders: blue is no drop, red the
  limit and magenta over it; the bar below each map runs from no drop to
  the limit, then over it.
- Port skew passes at both levels: the top's port registers lie within
  37.9 ps of their mean arrival at SS against 55.6 ps, the slice's within
  37.9 ps (run 24; the slice missed at 87 ps in run 20). Every port of
  the top meets a buffer (runs 22, 24, 25 and 26).
- Scan shift passes on both final netlists: the slice's 8 chains (4,112
  cycles, runs 20, 24 and 26) and the top's 9 chains with eight slices, through its
  port buffers (34,204 cycles, runs 22, 24, 25 and 26, the last two on the
  final top with the ECO stage's hold buffers). The reset check passes on
  the RTL of both levels and on the final netlists of the slice and the
  top (runs 25 and 26). The SLVT share is 4.34% of the chip's standard
  cells (run 26).
- The project's own checks exist and each rejects its bad case: scan
  shift through every chain, four-state reset simulation, flat timing,
  clock figures, SLVT share, utilization, hierarchical IR drop, and the
  floorplan and scan target check.

Open (each miss is also a row of `signoff/pending`):

- Routing: two router rounds leave 13,599 violations in the slice (run
  23), and the ECO stage's one round on them 16,968 (run 24): the router
  runs it as its first round (iteration 0) over the whole block. Sign-off's
  checker reads 14,613 markers on that final slice (6,221 end-of-line
  keep-outs, 3,758 shorts, 2,304 metal spacing, mostly on M2 and M3). The
  top's one round leaves 41,347 (run 24), and its ECO stage's round,
  which routes every signal net again, 41,069 (run 25) and 41,040 (run
  26). Run 26's slice ECO stage, with electrical repair first, left
  32,589 and 28,119 markers at sign-off (see Status). One round left
  47,598 in the slice (run 20) and 52,466 in the top (run 22), mostly M2
  end-of-line keep-outs, shorts and cut spacing where pins are reached. The top's lie within
  15 um of the slices' spine edges, where each slice has 1,313 M5 pins in
  155 um. Cutting the rows in an 8 um band there moved them inward
  without reducing them (run 21). A slice route with no limit still held
  about 10,000 violations in its third round after 2.3 hours (run 17).
  The slice needs more signal layers or fewer cells to route clean.
- Slice sign-off (run 24, after its ECO stage): routing, LVS (791
  shorts; 2,398 in run 20), DRC (10 of 13 rule items, 696 markers beside
  the east banks), slack (setup -45.4 ps in func and -15.4 ps in mbist
  at SS into the banks' write data; hold met, +8.7 ps at FF),
  electrical (931 pins over the slew limit at SS, 5 over capacitance,
  15 ports that meet logic with no buffer), clocks (clock slew 150.2 ps
  at TT on 2 flops against 60 ps) and IR drop (1.41% on VDD against the
  slice's 0.5%) are open. The ECO stage repairs timing only: it met setup
  on the global route's estimate of the nets that it reroutes and lost
  it after its router round. The drop gathers in the channel between the
  bank columns and at the banks' pin edges
  (`doc/images/txs_slice_ir_VDD.png`). The slice draws 63.3 mW at the
  workload, 38.1 mW of it in the SRAMs (run 24). Run 26's slice, whose
  ECO stage repaired slew first, is worse on every open check (setup
  -827.3 ps, 664 slew pins, 28,119 routing and 1,228 DRC markers, 766
  LVS shorts, VDD 1.411%) and fails record; the flow has since gone back
  to run 24's ECO stage for the slice.
- Top sign-off (run 26, final database after its ECO stage, on the
  top's own configuration, every check but lvs): slack (setup -42.5 ps
  at SS in func and mbist on 3 endpoints, slice 6's read-request arbiter
  into the host read address, -17.2 ps in run 25; hold -3.6 ps at FF on
  4 endpoints, slice 0's read-request address into the arbiter's skid
  register), electrical (177 pins over the slew limit at SS), clocks
  (clock slew 104.4 ps at TT against 60 ps on 39 completion-column
  flops; 171 ps in run 22), IR (VSS 1.918% against 1.9% along the die's
  west edge in front of the spine, 41 um west of the first VSS bump
  column), routing (39 of 43 items fail with 41,274 markers: 14,503
  end-of-line keep-outs, 14,481 shorts, 5,022 metal spacing; M2 14,677,
  M4 11,851), DRC (20 of 23 rule items fail with 11,283 markers on 941
  of 4,704 windows, mostly M4 bends and spacing at x 341 to 347 um on
  the spine's edges; run 21 read 11,461 on run 20's layout) and levels
  (the slice's run is not PASS) are open, and record fails, since the top
  has no recorded figures. The top draws 587.5 mW with each slice at the
  64.22 mW of its own run (its own cells 73.7 mW). The route's
  violations lie within 15 um of the slices' spine edges, as in runs 20
  to 25, since the ECO stage's round is again the router's first round
  over the whole die.
- LVS of the top has no result: run on its own it took the machine to
  77 GB of memory and swap in 20 minutes and was stopped by hand so that
  the main run could end (run 26), as at 62 GB after 49 minutes (run 24)
  and 36 GB after 16 minutes (run 21), so its row begins 'tool:' as
  sign-off that can't serve the design on this machine. The routing check
  stands in for connectivity (run 24's trace: no open net, 10,129
  shorts); the command itself was not changed or worked round.
- Slice views: until run 21 the views were timed without wires (the
  extracted parasitics never reached the timer), so run 20's top sign-off
  saw the slices' outputs 47 to 185 ps early and their inputs' hold
  requirements up to 108 ps short. The views and the route stage's reports now read the SPEF
  back.
- Clock figures: the slice's flops lie 258 to 434.0 ps after its pin
  against its 270 ps share, with 175.9 ps of skew against 80 ps, and the
  latest flop 788.9 ps after `clk_core` against 595 ps, with 204.7 ps of
  skew across the hierarchy against 100 ps (flat at SS, run 26; run 25
  read 427.6, 173.3, 780.5 and 202.2 ps). The south slice pins are 668 um of route
  from the port, so the trunk alone takes about 360 ps.
- Own checks (run 26: its final slice eight times in its final top):
  flat timing fails with setup -828.8 ps at SS in func and -531.1 ps in
  mbist inside the slices (run 26's slice ECO stage; run 25 read -47.0
  and -17.2 ps on run 24's slice), -4.2 ps into a slice, hold -10.5 ps
  at FF out of a slice (run 25: -11.2 ps), and one unconstrained endpoint
  in shift (`column_rst_n[1]_reg/D`, as in run 21); clock figures fail on
  every limit (slice pins 326.3 to 354.9 ps after the port against
  300 ps, and the figures of the bullet above); the hierarchical drop
  fails on VDD (top 1.122% at slice 3 plus the slice's 1.411%, 2.533%
  against 2.4%) and passes on VSS (1.808%). The slice's utilization
  passes (56.85% against 54% within 3 points), and so do the SLVT share
  (4.34% of the chip's cells), the scan shift of both levels and the
  reset checks (run 26).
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
| Slice cells | 26,000 planned (sign-off limit 52,000) | 58,957 synthesized, 64,785 in the final database | runs 08, 24 |
| Top's own cells | 15,000 planned (sign-off limit 30,000) | 40,206 placed, 50,101 routed, 52,883 after the ECO stage (53,023 in run 25) | runs 21, 24, 26 |
| Slice utilization | 54% | 56.59% in the final database (`make utilization`, run 24); 52.9% placed (run 23); 58.8% routed on the smaller outline (run 20) | runs 24, 23, 20 |
| Slice setup and hold | met in every mode | setup -45.4 ps (func) and -15.4 ps (mbist), hold met (+8.7 ps at FF), at sign-off after the ECO stage (run 24); setup -31.2 ps and -88.8 ps before it (run 23) | runs 24, 23 |
| Top setup and hold | met in every mode | setup -42.5 ps (func and mbist), hold -3.6 ps (FF, 4 endpoints) at sign-off after the ECO stage (run 26; -17.2 and -2.9 ps in run 25); setup -13.5 ps, hold -65.3 ps before it (run 26) | runs 26, 25 |
| Static IR drop at 1.25x virus power | 3% per rail (slice 0.625%, top 2.375%) | slice 1.41% (VDD) and 0.98% (VSS) (runs 24 and 26), top 1.918% (VSS) and 1.245% (VDD) (run 26), hierarchy 2.533% (VDD, slice 3; run 26) at virus power; run 22: top 1.59% (VSS), hierarchy 2.216% | runs 26, 24, 22 |
| Clock skew | 80 ps in a slice, 100 ps across | 175.9 ps in the slice and 204.7 ps across, flat at SS (`make clock-figures`, run 26); 164.3 ps in the slice at sign-off (run 24); 109.3 ps in the slice after its tree (run 23) | runs 26, 24, 23 |
| Clock insertion delay | 595 ps (270 ps inside a slice) | 788.9 ps to the latest flop, slice pins at 326.3 to 354.9 ps and slice flops up to 434.0 ps after their pin, flat at SS (run 26); 365.9 ps inside the slice after its tree (run 23) | runs 26, 23 |
| Slice power at the workload | about 57 mW planned | 63.3 mW (38.1 mW SRAM) | run 24 |
| Chip power at the workload | about 530 mW planned | 587.5 mW at the top's sign-off (eight slices at run 26's 64.22 mW, the top's own cells 73.7 mW) | run 26 |
| SLVT share | 35% of cells | 4.38% slice, 3.93% top, 4.34% chip | run 26 (`make slvt-share`) |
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
| `make slice-eco`   | slice repair on the routed database (`8_eco.odb`): setup and hold repair (at the top slew and capacitance first), the changed nets routed again (at the top every signal net), or the routed database unchanged where timing is met |
| `make slice-gds`   | slice `final.odb`, `final.v`, `7_final.def` and `final.gds` from the ECO stage |
| `make slice-views` | slice LEF and slow and fast Liberty for the top's own stages, from `SLICE_VIEW_DB` (default the globally routed slice) |
| `make slice-final-views` | slow, fast and typical Liberty of the ECO database (`views_final/`), one corner a session, for the top's ECO stage and sign-off |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-eco`, `top-gds` | the same stages of the top |
| `make signoff`     | both levels to GDS, `signoff run` of each (the top after the slice) and the own checks (hours; run as `make -k`; on a 48 GB machine the top's run of every check but lvs took 74 minutes at twelve jobs in run 26, and its lvs has not ended in runs 21, 24 and 26) |
| `make ci-place`    | slice through global placement with the flow's own checks (CI)      |
| `make model`       | both Murphi models and their planted faults (not in CI)             |
| `make images`      | layout pictures in `doc/images/`                                    |
| `make ir-maps`     | IR drop maps in `doc/images/` from sign-off's `ir/` folders (`SLICE_IR`, `TOP_IR`) |

Settings: `SLICE_DROUTE_END_ITER` and `TOP_DROUTE_END_ITER` stop the
detailed router after that many rounds beyond the first (by default 1 in
the slice, two rounds, and 0 in the top, one round), and `SLICE_ECO_DROUTE_END_ITER` and `TOP_ECO_DROUTE_END_ITER`
do the same in the ECO stage (0, one round). `TOP_ECO_REROUTE` (`all`)
has the top's ECO stage route every signal net again from its guides,
where the slice's routes only the nets on new, resized or moved cells,
and `TOP_ECO_THREADS` (12) pins that stage's threads.
`SLICE_ECO_ELECTRICAL` (0) leaves slew and capacitance repair out of the
slice's ECO stage (run 26). `SLICE_SETUP_FLOOR_PS`,
`TOP_SETUP_FLOOR_PS` and `TOP_OVERFLOW_LIMIT` set the setup slack and the
count of gcell edges over below which detailed route refuses to start
(-50 ps, -50 ps and 20), and `ROUTE_THREADS` and `TOP_ROUTE_THREADS` pin
each level's thread count (9 and 6, which fill 15 cores when both levels
route side by side); the thread count is part of every stage's settings.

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
