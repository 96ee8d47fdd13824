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

The routed top of run 28 is shown above (its final GDS after the two
ECO passes and the Vt hold stage, with the slice GDS of runs 24 and 27
inside; `make gds-images`), drawn from the GDS
with the metals alone: eight slices in two rows (the south row mirrored)
around the spine, the slices' M6 wiring in orange, the M8 and M9 grid
drawn hollow, and the voltage and temperature monitor's keep-out at the
centre. The routed slice of run 24 (two router rounds and its ECO stage,
from its final GDS) is in `doc/images/txs_slice_gds.png`; these are of
the design before commit e556364. The placed top and slice of run 30, the
current design, are in `doc/images/txs_top_place.png` and
`doc/images/txs_slice_place.png` (`make images`).

## Status

The design is not signed off. The sign-off figures here come from run 31
(`runs/31_reset_arcs_signoff.rst`, the stages of commit 7385f7c), the
first sign-off of the current design at both levels, and from runs 24
to 28 where those are named (the RTL before commit e556364, the top's
constraints before commit a7e276f and slice views without the reset's
clear arcs). Run 31's top drc ran in a run of its own and was stopped after 400 of
its 941 windows (67 minutes), with no figure; the top's DRC figures are
run 28's.

Run 31 continued run 30's build. The routed slice's timing views now
carry the arcs that the reset pin takes through the clear pins of the
slice's reset synchronizer (`flow/views_final.tcl`), so the top times the
one-cycle bound from `rst_core_n` to its `egressN_tvalid` outputs, which
matched no path before. The slice's polish stage ran six rounds on its
second ECO pass (16,142 router violations down to 2,198 in 2.4 hours) but
stopped in its report step and its database was lost; the slice's GDS
and final views now come from the second ECO pass, and the polish stage
is out of both levels' chains.

- Slice (`signoff run`, every check): SIGNOFF FAIL, 20 checks pass. Func
  meets setup (+1.7 ps at SS) and hold (+9.4 ps at FF); mbist misses
  setup by 23.9 ps. Routing (13,831 markers), DRC (681 markers on the
  deck's sampled windows), lvs (768 shorts), electrical, clocks (61.8 ps
  of clock slew on 6 pins) and IR (1.18% on VDD against 0.5%) are open.
  The rtl check fails on the new wake-tick registers: synthesis lays
  their names out in two rows, so the check pairs some of them with
  another queue pair's bits (equivalence and the bench on both netlists
  pass).
- Top (first and second ECO passes, Vt hold stage; `signoff run` of
  every check but lvs and drc, and drc in a run of its own): SIGNOFF
  FAIL, 22 checks pass, IR (1.81% against 1.9%) and clocks (53.96 ps of
  clock slew) among them; hold meets (+3.2 ps). Slack fails on the core
  reset's one-cycle bound: `egress3_tvalid` misses by 554.2 ps at SS in
  func (587.2 in shift). The pin reaches slice 3's reset pin at 756 ps
  (1,122 ps before the ECO passes), and the slice's own arc from the pin
  to `egress_tvalid` takes 442 ps at the slow slew that the top's chain
  delivers. One arbiter path misses by 7.8 ps. Crossings fails: through
  the slices' `rdreq_valid`, the reset's assertion now reaches 44 clock
  gate enables of the request arbiter. Routing (13,014 markers),
  electrical (12 slew pins) and levels are open.
- Own checks on both final layouts: flat timing fails (setup -598.5 ps
  at SS on the same reset path, hold -11.3 ps at FF out of the slices
  into the configuration decoder's credit pipe); the slice's utilization
  fails (58.94% against 54% within 3 points); the SLVT share (4.02% of
  the chip's cells), the slice's scan shift (8 chains, 4,356 cycles) and
  the reset checks (both RTLs and the slice's netlist) pass. Clock
  figures, hierarchical IR and the top's scan shift were not run on
  these layouts.

Run 30 (`runs/30_wake_reset_bound.rst`, from the sources of commit
84f60ca) is the newest. Two changes were made to the laid-out design. The
scheduler starved a queue pair that could send behind throttled ones (an
unlimited queue pair beside 127 at rate 0 sent 337 words per kcycle of its
1,000): every tick cleared every throttled bit, and the failed retries
took every frame. A failed token check now holds its queue pair out of
the pick until the tick at which its refill covers the shortfall (commit
e556364), and the benches' `starve` tests read 1,000. The top's flow and
shift constraints had eased the core reset to two cycles; they bound the
gated outputs and the wires to the synchronizers at one cycle (1,111 ps)
again, and only the spine's bypass-mux fanout at two (commit a7e276f).
Both levels were rebuilt from an empty folder on a new machine through
their route stages: the slice has 70,400 cells at global route and
14,547 router violations after two rounds, and the top 40,520 after one.
At the top's route stage the host outputs meet the reset bound (+71.1 ps)
and the pin reaches slice 3's reset pin at 1,122 ps; the slice's timing
view has no arc from `rst_core_n` to `egress_tvalid`, so the bound to the
`egressN_tvalid` outputs is not timed at the top and stays a miss (see
Open). The slice's first ECO pass ended at setup -84.0 ps and hold
+9.1 ps after its router round (17,189 violations) and the second at
setup -23.9 ps, hold +9.4 ps and 16,142 violations; its polish stage
started cleanly on that database, and its rounds, GDS and final views
were still running when these figures were committed. A probe of the polish stage on the
top's route database got through on its third start, after the wires of
all 9,157 scan-input nets were taken up, and its first round rose to
63,833 violations. No sign-off ran in run 30.

Run 29 (`runs/29_rebuild_polish.rst`) rebuilt the previous design. On a new machine it
rebuilt both levels from an empty folder through their route stages (the
top repeats run 27 to the digit; the slice repeats run 26 through its
tree and differs from its global route on: 13,998 router violations
after two rounds) and added stages that have not yet run through the
chain (commits 0e02619 and b381773): the slice's second ECO pass
(`9_eco`) and a router polish stage at both levels (`10_polish`), which
routes again only the tiles with violations; the top's Vt hold stage is
now `11_hold`. A probe of the polish stage on the top's route database
stopped with DRT-1231 on a third scan input after three starts, so no
polish figure exists yet. No sign-off ran in run 29; the sign-off
figures below are runs 24, 27 and 28's. Run 29's rebuild figures come
from the sources of commit b57ebf8 (`runs/29_reports.txt`); no new layout
picture was made, since neither level reached GDS.

Run 28 (`runs/28_top_second_eco.rst`) added two stages
to the top on run 27's build: a second ECO pass (`9_eco`, the ECO script
again on the first pass's routed database and extraction, with only the
nets that it touches routed again and two router rounds) and a last
stage (`10_hold`) that mends the remaining hold misses by swapping
threshold voltages alone, which changes no wire. The top's `signoff
run` of every check but lvs (`--only`, `--record`, twelve jobs) on the
final database now passes every timing item in func, shift and mbist at
SS, TT and FF: setup +26.1 ps, hold +2.6 ps at FF (run 27: -94.1 and
-28.1 ps). Its verdict line read SIGNOFF FAIL only because the slack
check's pending row had nothing left to cover; the row is removed. 23
checks pass, clocks and IR among them; electrical (12 slew pins at SS,
46 in run 27), routing (15,532 markers), DRC (4,751 markers) and levels
are open on their rows, and lvs has no result (see Open). The
project's flat timing across the hierarchy still fails where the
sign-off run, which times the slices by their views, passes: setup
-79.6 ps at SS on the raw reset's buffer chain into slice 3, and hold
-13.4 ps at FF on a slice output into the spine. The slice is
run 27's (runs 24 and 27: 21 checks pass, slack -45.4 ps among the open
ones). A second ECO pass on the slice, run in a scratch folder and not
yet a stage, met setup (+0.1 ps) and hold (+10.0 ps) on its routed
database, and the slice's full sign-off of it, in the same scratch
folder, passed every timing item (setup +0.14 ps in func and mbist,
hold +10.0 ps at FF) with its other figures close to runs 24 and 27;
adopting it rebuilds the top from its first ECO pass, which is left for
the next run.

Run 27 (`runs/27_top_grid_rounds.rst`) rebuilt the top from its grid on
with the clock leaves of commit 3b6acc2, M8 straps at 2.0 um and an ECO
stage with repair margins and three router rounds (commit a66fa75):
clocks (clock slew 42.95 ps at TT) and IR drop (VSS 1.787%, VDD 1.199%
against 1.9%) came to pass on every item, and the router's count fell
from 41,040 to 15,514; its timing fell to setup -94.1 ps and hold
-28.1 ps, which run 28 mended. Its slice sign-off repeated run 24's
figures to the digit.

Run 26 (`runs/26_rebuild_signoff.rst`) rebuilt both levels from an
empty folder on a new machine and matched runs 23 and 24 at every stage
up to the detailed route; its slice ECO stage with electrical repair
first regressed (setup -827.3 ps), and the flow has since left that
repair out of the slice.

Run 25 (`runs/25_top_eco_signoff.rst`) made the top's ECO stage route
every signal net again from its guides and repair slew before timing
(commit 832615b); its sign-off run of the top (setup -17.2 ps, hold
-2.9 ps) was stopped during DRC. Run 24 (`runs/24_eco_signoff.rst`) took
run 23's routed slice through the ECO stage of commit 6f88fb3 and a full
`signoff run` of the slice: SIGNOFF OPEN, 21 checks pass. The slice
figures below are those of runs 24 and 27 (the same layout); the top's
are run 28's unless another run is named.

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
  14 s, scheduler pipeline 12.9 M states in 102 s), and each of twelve
  planted faults is found.
- Full RTL of both levels, `NUM_QP` = 128 set from the first synthesis.
  RTL freeze is declared at commit 746a799: later RTL changes need a reason
  from a report, a review or a failing test. The scheduler's throttle rule
  was changed after freeze (commit e556364) for the benches' `starve` test,
  which the frozen RTL failed: an unlimited queue pair beside 127 that fail
  their token check sent 337 words per kcycle in the slice bench where it
  must send 1,000. A throttled queue pair now waits for the tick at which
  its refill covers the shortfall, and the test reads 1,000. The other
  later RTL edit is a comment in the top.
- Both benches pass every run, both levels pass their mutants and their
  coverage (slice 100% of lines and 99.7% of branches, top 99.6% and
  98.7%), all in CI. The top's `commits` run catches the lost commit
  handshake of slice 7 (top mutant 107) on a 500 MHz configuration clock.
  At the specified 250 MHz the loss can't occur, since a commit is taken
  within 26 core cycles and the next one arrives at least 28 later.
- Both levels placed, routed, filled and streamed to GDS with all 48
  SRAMs (runs 20 and 22 after one router round; the slice of run 24
  after two rounds and its ECO stage; the tops of runs 25 and 26 after
  one round and their ECO stage's round, of run 27 after three ECO
  rounds, and of run 28 after a second ECO pass of two rounds and a
  threshold-voltage hold stage; both levels again from an empty folder
  in run 26; the current design in run 31, the slice from its second ECO
  pass, the top after two ECO passes and the hold stage). The slice's
  full sign-off on run 31's final database passes lock, design, bench,
  coverage, mutants, gatesim (every bench run, MBIST included, on the
  final netlist), size, equiv, structure, crossings, placement, macros,
  grid, power, parasitics, corners, sdc, constrained, exceptions and
  goals (20 checks); rtl, which passed in runs 20 to 27, fails on the
  wake ticks' names (see Open).
- The top's sign-off of run 31 (every check but lvs; its drc in a run of
  its own was stopped unfinished) passes lock, size, structure, design, equiv,
  bench, coverage, rtl, placement, gatesim, power, parasitics, corners,
  grid, macros, mutants, IR, clocks, exceptions, constrained, sdc and
  goals (22 checks), and hold in every mode and corner (+3.2 ps). Slack
  (the reset bound) and crossings fail on the reset's new arcs; run 28,
  whose views had none, passed every timing item (setup +26.1 ps at SS,
  hold +2.6 ps at FF). Runs 28 and 31 wrote the top's figures to
  `runs/signoff.csv` (`--record`), as run 31 did the slice's.
- IR drop at the top meets its 1.9% on both rails: worst 1.806% (run
  31), VSS 1.789% and VDD 1.202% (run 28; 1.787% and 1.199% in run 27, M8 straps at 2.0 um), after VSS missed at 1.918% with
  1.6 um straps in runs 25 and 26; runs 21 and 22 read VSS 1.59% and VDD
  1.15%, once the two bump arrays were centred on the die and each rail
  got 22 columns by 8 rows. The hierarchical drop (top
  drop at each slice plus the slice's own) was at most 2.216% on VDD and
  2.000% on VSS against 2.4% in run 22; since run 24 it fails on VDD (see
  Open). The maps are
  `doc/images/txs_top_ir_VDD.png` and `txs_top_ir_VSS.png` (run 28, the
  top's final database) and `txs_slice_ir_VDD.png` and
  `txs_slice_ir_VSS.png` (run 27, the slice's final database), made by
  `make ir-maps` from sign-off's `ir/` folders: blue is no drop, red the
  limit and magenta over it; the bar below each map runs from no drop to
  the limit, then over it.
- The top's clocks pass: clock slew 42.79 ps at TT against 60 ps (run
  28; 42.95 ps in run 27 on the clock leaves of commit 3b6acc2, 104.4 ps
  on 39 pins in run 26), and its port registers lie within 43.79 ps of
  their mean arrival at SS against 55.6 ps. The slice's port registers lie within 37.9 ps (runs
  24 and 27; 87 ps in run 20). Every port of the top meets a buffer
  (runs 22 and 24 to 28).
- Scan shift passes on both final netlists: the slice's 8 chains (4,112
  cycles, runs 20, 24 and 26) and the top's 9 chains with eight slices, through its
  port buffers (34,204 cycles, runs 22 and 24 to 28, the last four on the
  final top with the ECO stages' hold buffers). The reset check passes on
  the RTL of both levels and on the final netlists of the slice and the
  top (runs 25 and 26). The SLVT share is 4.15% of the chip's standard
  cells (run 28).
- The project's own checks exist and each rejects its bad case: scan
  shift through every chain, four-state reset simulation, flat timing,
  clock figures, SLVT share, utilization, hierarchical IR drop, and the
  floorplan and scan target check.

Open (each miss is also a row of `signoff/pending`):

- Reset bound at the top: `egress3_tvalid` misses the one-cycle bound
  from `rst_core_n` by 588.1 ps at SS after the top's first ECO pass
  (run 31, flow constraints): 756 ps from the pin to slice 3's reset pin
  through a chain of twelve buffers along the north row, 442 ps through
  the slice from its pin to `egress_tvalid` (the synchronizer's clear
  arc and the gate, at the 202 ps slew that the chain delivers) and
  35 ps of output buffer, against 578 ps (1,111 ps less 33 ps of
  uncertainty and the 500 ps output budget). Slices 1, 2, 5 and 6 miss
  too (-135.4 to -378.0 ps); slices 0 and 4 met it in a probe of the
  route stage (+158.1 and +174.9 ps). Meeting it needs both levels: a faster
  reset path inside the slice from its pin to its gated outputs, and a
  reset distribution at the top on the upper layers. The host outputs
  meet their bound (+71.1 ps in run 30).
- Crossings at the top (run 31): with the slice views' clear arcs, the
  reset pin's assertion reaches 44 clock-gate enables of the request
  arbiter through the slices' `rdreq_valid`, which falls asynchronously
  with the pin. A clock gate's enable that changes near the clock edge
  is not covered by the reset scheme, so no crossing entry names it;
  gating those enables with a synchronized copy, or taking
  `rdreq_valid` into the arbiter's clock gates only through a register,
  is the next step.
- The slice's rtl check (run 31): 82 of 17,120 registers differ by name
  pairing on the wake ticks of `txs_qp_state`, whose unpacked array
  synthesis names as two 384-bit rows. Naming each queue pair's register
  inside its generate block waits for the slice's next synthesis.

- Routing: two router rounds leave 13,599 violations in the slice (run
  23), and the ECO stage's one round on them 16,968 (runs 24 and 27):
  the router runs it as its first round (iteration 0) over the whole
  block. Sign-off's checker reads 14,613 markers on that final slice
  (6,221 end-of-line keep-outs, 3,758 shorts, 2,304 metal spacing,
  mostly on M2 and M3). The top's first ECO pass routes every signal
  net again from its guides; with three rounds it ends at 15,514
  violations (run 27: 51,370, 17,172, 15,514), where one round left
  41,040 (run 26), and its second pass, which routes only the nets it
  touches, ends at 16,907 after two (run 28: 28,186, 16,907).
  Sign-off's checker reads 15,532 markers on the final top (6,268
  end-of-line keep-outs, 4,310 shorts; M4 5,472, M2 4,404, M3 3,279;
  run 28), against 14,246 after the first pass alone (run 27) and
  41,274 in run 26. One round left 47,598 in the slice (run 20) and 52,466 in
  the top (run 22), mostly M2 end-of-line keep-outs, shorts and cut
  spacing where pins are reached. The top's lie within 15 um of the
  slices' spine edges, where each slice has 1,313 M5 pins in 155 um.
  Cutting the rows in an 8 um band there moved them inward without
  reducing them (run 21). A slice route with no limit still held about
  10,000 violations in its third round after 2.3 hours (run 17). The
  slice needs more signal layers or fewer cells to route clean.
- Slice sign-off (run 31, the second ECO pass as final database):
  routing (13,831 markers), LVS (768 shorts), DRC (12 of 15 rule items,
  681 markers on the deck's 76 sampled windows, most beside the east
  banks), slack (mbist setup -23.9 ps at SS, bist_data into bank 1's
  write data; func +1.7 ps; hold +9.4 ps at FF), electrical (918 pins
  over the slew limit at SS, 15 over capacitance), clocks (61.8 ps of
  clock slew at TT on 6 pins against 60 ps) and IR drop (1.18% on VDD,
  1.06% on VSS, against the slice's 0.5%) are open, and rtl fails (see
  above). The ECO passes repair timing only: with electrical repair first
  the slice lost far more setup (run 26: -827.3 ps). The slice draws
  65.3 mW at the workload (63.3 mW in run 24).
- Top sign-off (run 31, final database after its two ECO passes and the
  threshold-voltage hold stage, every check but lvs): slack fails on the
  reset bound (above) and on one arbiter path (-7.8 ps at SS,
  `u_slice4` into `u_rdreq_arb.g_slice[7].skid_request[226]_reg`),
  crossings fails (above); electrical (12 pins over the slew limit at
  SS, worst `wire1774/A` 358.9 ps against 320 ps), routing (30 of 34
  items, 13,014 markers, 3,547 of them shorts) and levels (the slice's
  run is not PASS) are open. Its drc ran in a run of its own and was
  stopped after 400 of its 941 windows, with no figure; run 28's DRC read 4,751
  markers in 16 of 19 rule items, mostly M4 spacing and bends at x 341
  to 348 um on the spine's edges. The top draws 596.4 mW with each slice
  at the 65.27 mW of its own run.
- LVS of the top has no result: run on its own on run 28's GDS it held
  5 to 6 GB for twelve minutes, then grew to 44 GB resident with the
  rest in swap, printing nothing, and a memory guard stopped it when
  100 GB of memory and swap were in use, 37 minutes in (run 28), as at
  100 GB after 33 minutes (run 27), 77 GB after 20 minutes (run 26),
  62 GB after 49 minutes (run 24) and 36 GB after 16 minutes (run 21),
  so its row begins 'tool:' as sign-off that can't serve the design on
  this machine. The routing check stands in for connectivity (run 28:
  4,037 shorts among 15,532 markers); the command itself was not
  changed or worked round.
  It was not tried again in run 31: the memory it reached before is
  more than this machine's 47 GB and 40 GB of swap together.
- Slice views: until run 21 the views were timed without wires (the
  extracted parasitics never reached the timer), so run 20's top sign-off
  saw the slices' outputs 47 to 185 ps early and their inputs' hold
  requirements up to 108 ps short. The views and the route stage's reports now read the SPEF
  back.
- Clock figures: the slice's flops lie 254.0 to 427.7 ps after its pin
  against its 270 ps share, with 173.3 ps of skew against 80 ps, and the
  latest flop 779.9 ps after `clk_core` against 595 ps, with 191.1 ps of
  skew across the hierarchy against 100 ps (flat at SS, run 28; run 26
  read 434.0, 175.9, 788.9 and 204.7 ps). The south slice pins are
  668 um of route from the port, so the trunk alone takes about 360 ps.
- Own checks of run 31 are in the run summary above. Those of run 28
  (the slice of runs 24 and 27 eight times in run 28's final top): flat
  timing failed with setup -79.6 ps at SS in func
  and mbist into slice 3 (the raw reset `rst_core_n` through the top's
  reset buffer chain, two BUFx2 among its BUFx16f cells), hold -13.4 ps
  at FF out of slice 1 (`csr_credit[1]` into the configuration
  decoder's credit pipe, whose clock arrives 84 ps after the slice
  flop's; the top's sign-off, which times the slices by their views,
  reads +2.6 ps there) and +3.9 ps at SS, and one unconstrained endpoint
  in shift (`column_rst_n[1]_reg/D`, as since run 21); clock figures
  fail on every limit (slice pins 334.7 to 352.3 ps after the port
  against 300 ps, and the figures of the bullet above); the
  hierarchical drop fails on VDD at six of eight slices (up to 2.440% at
  slice 3: top 1.030% plus the slice's 1.410%; 2.533% in run 26) and
  passes on VSS (1.789%). The slice's utilization passes (56.59% against
  54% within 3 points), and so do the SLVT share (4.15% of the chip's
  cells) and the top's scan shift (run 28), the slice's scan shift and
  the reset checks (run 26).
- Mutants that survive within the bars, each with the reason no port test
  reaches it: the slice's header-sum gate enable stuck on (reloads the same
  value) and a producer index left out of reset (a doorbell always writes
  it before use); at the top (the draw of the RTL of commit e556364, the
  mutants check of commit ffefd30: 26 of 30 and 18 of 20), slice 0's
  register-write credit inverted and a constant bit of the configuration
  decoder's credit pipe (extra register-queue credits that no port test
  reaches), a token RAM read enable stuck on, the spine's column-2 copy of
  the core reset stuck released (after a reset of the specified four
  cycles or more, columns 2 and 3 end in the reset state anyway, because
  their pipes refill with zeros and their skid buffers drain into column
  1), a bank write on a read of a word that is never read again, and an
  MBIST last-address case masked by the column's other slice.
- The slice is 2.3 times its planned 26,000 cells, and the die is
  1,118.8 x 410.8 um against the planned 986 x 376 um.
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
| Slice cells | 26,000 planned (sign-off limit 52,000) | 64,286 synthesized and 70,400 at global route with the wake ticks (run 30); 58,957 synthesized and 64,785 in the final database before them | runs 30, 08, 24 |
| Top's own cells | 15,000 planned (sign-off limit 30,000) | 40,206 placed, 50,378 routed, 55,509 after the first ECO pass (run 27), 57,002 after the second (run 28) | runs 21, 27, 28 |
| Slice utilization | 54% | 58.9% at global route with the wake ticks (run 30, flow report); 56.59% in the final database (`make utilization`, runs 24 and 27); 52.9% placed (run 23); 58.8% routed on the smaller outline (run 20) | runs 30, 24, 23, 20 |
| Slice setup and hold | met in every mode | setup -45.4 ps (func) and -15.4 ps (mbist), hold met (+8.7 ps at FF), at sign-off after the ECO stage (run 24); setup -31.2 ps and -88.8 ps before it (run 23) | runs 24, 23 |
| Top setup and hold | met in every mode | met at sign-off in func, shift and mbist at SS, TT and FF: setup +26.1 ps (SS), hold +2.6 ps (FF) and +12.2 ps (TT) after the second ECO pass and the threshold-voltage hold stage (run 28); setup -94.1 ps and hold -28.1 ps after the first pass alone (run 27), -42.5 and -3.6 ps in run 26 | runs 28, 27, 26 |
| Static IR drop at 1.25x virus power | 3% per rail (slice 0.625%, top 2.375%) | slice 1.41% (VDD) and 0.98% (VSS) (runs 24 and 27), top 1.789% (VSS) and 1.202% (VDD) (run 28; 1.918% VSS in run 26), hierarchy 2.440% (VDD, slice 3; runs 27 and 28) at virus power; run 22: top 1.59% (VSS), hierarchy 2.216% | runs 28, 27, 24, 22 |
| Clock skew | 80 ps in a slice, 100 ps across | 173.3 ps in the slice and 191.1 ps across, flat at SS (`make clock-figures`, runs 27 and 28); 164.3 ps in the slice at sign-off (runs 24, 27); 109.3 ps in the slice after its tree (run 23) | runs 27, 24, 23 |
| Clock insertion delay | 595 ps (270 ps inside a slice) | 779.9 ps to the latest flop, slice pins at 334.7 to 352.3 ps and slice flops up to 427.7 ps after their pin, flat at SS (run 28); 365.9 ps inside the slice after its tree (run 23) | runs 28, 23 |
| Slice power at the workload | about 57 mW planned | 63.3 mW (38.1 mW SRAM) | runs 24, 27 |
| Chip power at the workload | about 530 mW planned | 581.35 mW at the top's sign-off (eight slices at 63.3 mW); 581.2 mW in run 27, 587.5 mW in run 26 | run 28 |
| SLVT share | 35% of cells | 4.09% slice, 4.68% top, 4.15% chip | run 28 (`make slvt-share`) |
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
| `make slice-eco2`  | the slice's second ECO pass (`9_eco.odb`): the ECO script again on the first pass's database and extraction (`flow/eco_again.sh`), only the touched nets routed again, no electrical repair |
| `make slice-polish`| router rounds over the tiles with violations on the second pass's database (`10_polish.odb`, `flow/route_polish.tcl`), no cell changed |
| `make slice-gds`   | slice `final.odb`, `final.v`, `7_final.def` and `final.gds` from the second ECO pass (`9_eco.odb`; `SLICE_FINAL_FROM=10_polish` takes the polish stage's) |
| `make slice-views` | slice LEF and slow and fast Liberty for the top's own stages, from `SLICE_VIEW_DB` (default the globally routed slice) |
| `make slice-final-views` | slow, fast and typical Liberty of the slice's last stage (`SLICE_FINAL_FROM`, in `views_final/`), one corner a session, with the reset synchronizer's clear arcs (`flow/views_final.tcl`), for the top's ECO stages and sign-off |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-eco`, `top-gds` | the same stages of the top |
| `make top-eco2`    | the top's second ECO pass (`9_eco.odb`): the ECO script again on the first pass's database and extraction (`flow/eco_again.sh`), only the touched nets routed again |
| `make top-polish`  | router rounds over the tiles with violations on the top's second pass (`10_polish.odb`, `flow/route_polish.tcl`); not in the top's chain unless `TOP_HOLD_FROM=10_polish` |
| `make top-hold`    | the top's last stage (`11_hold.odb`, which its GDS streams), on the second pass (`9_eco.odb`, `TOP_HOLD_FROM`): hold misses mended by threshold-voltage swaps alone (`flow/eco_vt_hold.tcl`), no wire changed |
| `make signoff`     | both levels to GDS, `signoff run` of each (the top after the slice) and the own checks (hours; run as `make -k`; on a 48 GB machine the top's run of every check but lvs took 72 to 77 minutes at twelve jobs in runs 26 to 28, and its lvs has not ended in runs 21, 24 and 26 to 28) |
| `make ci-place`    | slice through global placement with the flow's own checks (CI)      |
| `make model`       | both Murphi models and their planted faults (not in CI)             |
| `make images`      | layout pictures in `doc/images/`                                    |
| `make ir-maps`     | IR drop maps in `doc/images/` from sign-off's `ir/` folders (`SLICE_IR`, `TOP_IR`) |

Settings: `SLICE_DROUTE_END_ITER` and `TOP_DROUTE_END_ITER` stop the
detailed router after that many rounds beyond the first (by default 1 in
the slice, two rounds, and 0 in the top, one round), and `SLICE_ECO_DROUTE_END_ITER` and `TOP_ECO_DROUTE_END_ITER`
do the same in the ECO stage (0 in the slice, one round, and 2 in the
top, three rounds, since run 27). `TOP_ECO_REROUTE` (`all`)
has the top's ECO stage route every signal net again from its guides,
where the slice's routes only the nets on new, resized or moved cells,
and `TOP_ECO_THREADS` (12) pins that stage's threads.
`SLICE_ECO_ELECTRICAL` (0) leaves slew and capacitance repair out of the
slice's ECO stage (run 26). `TOP_ECO2_DROUTE_END_ITER` (1),
`TOP_ECO2_REROUTE` (`touched`) and `TOP_ECO2_THREADS` (12) set the top's
second ECO pass, and `SLICE_ECO2_DROUTE_END_ITER` (1) and
`SLICE_ECO2_THREADS` (12) the slice's. `SLICE_POLISH_ROUNDS` (6) and
`TOP_POLISH_ROUNDS` (12) set how many rounds over the tiles with
violations follow the polish stage's first round, which keeps the wires
and finds the violations; the stage stops early when none is left.
`SLICE_POLISH_THREADS` (12) and `TOP_POLISH_THREADS` (8) pin its
threads. The ECO stage's repair margins are settings
of each level's configuration (`eco_slew_margin`, `eco_setup_margin`,
`eco_hold_margin` in `flow/LEVEL.cfg.tcl`: 20%, 30 ps and 16 ps at the
top; none, none and 10 ps in the slice). `SLICE_SETUP_FLOOR_PS`,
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
| `make reset-bound`       | every constraint file bounds `rst_core_n` to the gated outputs and synchronizers at 1,111 ps (CI) |
| `make utilization`       | utilization of the slice and the top                               |
| `make hier-ir`           | top drop at each slice plus the slice's own, at most 2.4%          |
| `make check-bad-sim`, `check-bad-hier` | each check above rejects its bad case             |

Tools needed: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Debian's `rumur` for `make model`, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. `.ci/run` runs lock, design, bench,
coverage and mutants of both levels, the slice flow through global
placement, the early constraint checks of both levels, the floorplan and
scan target check with its rejected case, and the reset-bound check with
its rejected case.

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
