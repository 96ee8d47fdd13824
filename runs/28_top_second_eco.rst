.. ---------------------------------------------------------------
.. 28_top_second_eco.rst  second ECO pass and Vt hold stage at the top
.. ---------------------------------------------------------------

=====================================================================
Run 28: The Top's Second ECO Pass and a Threshold-Voltage Hold Stage
=====================================================================

Short excerpts of the runs' reports are kept beside this record as
``28_reports.txt``, and its rows in ``runs.csv`` are 28a to 28f. Run 28
starts from run 27's build folder on the same machine: the slice of runs
24 and 27 and the top of run 27 (commit a66fa75). The stages below ran
from a copy of the checkout in a folder of its own, on the sources of
commits cc89094 (section 2) and 07d225d (section 4).

1. What run 27 left
===================

Run 27's top missed setup by 94.1 ps and hold by 28.1 ps at sign-off,
after an ECO stage whose repair had met +30.9 ps and +16.0 ps on the
global route's estimate of the nets it changed, and which then routed
every signal net again. The clock wiring is not what moved: the 1,658
clock nets of the route stage's database and of the ECO stage's carry
nearly the same wire (read from both databases by an odb script: no net
changed by more than 3.8 um; 9,271 um on M4, 9,143 on M3, 6,852 on M5,
8,302 on M2 and 653 on M6 before, 9,082, 8,984, 6,797, 8,383 and 642 um
after). The
route stage's skew report gives 453.6 ps of clock latency at its worst
pair, the ECO stage's 765.9 ps. The spine's trunk nets carry an
instance's name in the route stage's database (``spine_clock_node_1_0``)
and the ECO stage renames them before it reads the SPEF
(``spine_clock_node_1_0_net``), which the ECO script does so that the
timer keeps those nets' parasitics; so the route stage's report most
likely timed the trunk without its wires. That report was not repeated
with the renaming, so this reading is not proved. What the repair lost
is then the rest of the design's routing: every signal net was routed
again.

The probe of run 27's section 5 ran the ECO script a second time on that
routed database (four threads, only the nets on changed cells routed
again, two router rounds) and reached setup +26.1 ps and hold -10.4 ps.

2. The second ECO pass as a stage (commit cc89094)
==================================================

``flow/eco_again.sh`` runs ``flow/8_eco.tcl`` again on an ECO stage's
database and its extraction, in a work folder of its own beside links to
the other levels' folders (the script reads the routed SPEF under the
route stage's name and writes under its own), and gives the results the
new stage's name. ``mk/route.mk`` makes it the top's stage ``9_eco``
(``make top-eco2``) with four threads, two router rounds
(``TOP_ECO2_DROUTE_END_ITER=1``) and only the touched nets routed again
(``TOP_ECO2_REROUTE=touched``), the same settings as the probe; the
slice's stages and the ECO script are unchanged.

The stage's command, inputs and thread count are those of the probe:
its inputs are the same files (MD5 830bf757... of ``8_eco.odb`` and
27b6fb87... of ``8_eco.spef`` in both places), and the script and
constraints are byte-identical to the probe's copy. The probe's
database, extraction, reports and log were therefore copied into the
build folder as the stage's results through ``flow/stage.sh``, which
wrote the record of the stage's inputs, rather than run a second time
(1 h 47 min); ``make top-eco2`` then found the stage's inputs unchanged.
Runs repeat exactly at a fixed thread count on this machine (run 27's
slice ECO stage repeated to the byte), but this copy was not itself
checked by a second run.

.. table:: Second ECO pass, stage 9_eco (four threads; the probe of run 27)

   ==============================  ====================================
   Step                            Result
   ==============================  ====================================
   before (the first pass's SPEF)  setup -95.7 ps, hold -28.1 ps
   electrical repair               387 slew misses, 341 buffers in
                                   381 nets, 8 resized
   setup repair (30 ps margin)     +30.7 ps
   hold repair (16 ps margin)      1,152 buffers on 690 endpoints,
                                   hold +16.0 ps
   rerouted                        1,524 cells new, resized or moved;
                                   2,854 nets
   router rounds                   28,186 violations after the first
                                   (53 min), 16,907 after the second
                                   (54 min)
   after (its own SPEF)            setup +26.1 ps, hold -10.4 ps;
                                   57,002 cells
   ==============================  ====================================

3. Sign-off of the second pass (run 28a)
========================================

``signoff run signoff/txs_top.toml --only`` with every check but lvs
(33 names), ``--record`` and twelve jobs, from 00:44, on the GDS
streamed from ``9_eco.odb`` (38 s): SIGNOFF PARTIAL in 4,582 s, 23
checks pass. Setup passes in every mode and corner (+26.1 ps at SS,
+174.9 ps at TT, +245.4 ps at FF); hold misses at one endpoint,
``cpl_column_data[2596]_reg/QN`` to ``cpl_column_data[2698]_reg/SI``
through the first pass's hold buffer ``hold29402``: -10.4 ps at FF and
-0.13 ps at TT. That scan path joins two flops of the completion column
whose clocks differ by 79 ps at FF (473.4 ps at the launching flop,
552.4 ps at the capturing one, 36.3 ps of it common); the capturing
flop's leaf buffer takes 61 ps for 12.7 fF. Electrical: 12 pins over the
slew limit at SS (46 in run 27), worst ``wire3177/A`` 418 ps against
320 ps. Routing 15,532 markers (4,037 shorts), DRC 4,751 markers in 16
of 19 items. Clocks (slew 42.79 ps at TT) and IR (VSS 1.789%, VDD 1.202%)
pass. The figures that ``--record`` wrote were replaced by run 28b's.

4. A threshold-voltage hold stage (commit 07d225d)
==================================================

One more buffer would cost another router pass over the whole die: the
second pass's first round took 53 minutes at four threads for 2,854
nets, raised the router's count from 15,514 to 28,186 on the way, and
both passes lost 26 ps or more of hold between the repair's estimate
and the routed result. A cell of another threshold voltage has the same
outline, pins and metal, so a swap changes no wire: the extraction of
the routed database stays valid, and the timing read after the swap is
the routed timing.

``flow/eco_vt_hold.tcl`` (stage ``10_hold``, ``make top-hold``) reads
the second pass's database and SPEF, lists the endpoints under a target
(2 ps, at the slow or the fast corner), and for each tries the next
slower flavour on every cell of its worst hold path's data part, either
neighbouring flavour on the capturing flop, a slower flavour on the
launching register's clock buffer and a faster one on the capturing
register's. A swap is kept only if the endpoint gains, setup stays at or
above the smaller of its slack before and 10 ps, and the design's worst
hold slack and hold TNS do not fall; the best is kept first. The
candidates are gathered before any swap: the first draft read the
timer's paths again after a swap and crashed (signal 11).

.. table:: Vt hold stage 10_hold on 9_eco's database (73 s)

   ================================================  =====================
   Swap                                              Endpoint's hold at FF
   ================================================  =====================
   before                                            -10.4 ps
   launching flop ``cpl_column_data[2596]_reg``      -1.7 ps
   SDFHx1 L to R (+8.67 ps)
   its clock buffer                                  +0.6 ps
   ``clkbuf_4_2__f_u_cpl_fanout.g_stage[3]``
   ``.g_group[4].group_clk`` BUFx24 SL to L
   the same buffer L to R                            +7.1 ps
   after (the design)                                hold +2.6 ps, setup
                                                     +26.1 ps, TNS 0
   ================================================  =====================

Tried and refused: the capturing flop to SL (-0.90 ps) or to R
(-2.56 ps), its own clock buffer to L (-3.56 ps, in a draft that took
the capturing flop for the launching one). The clock buffer drives the
twelve flops of one leaf of the completion fan-out's group 4; the
design's hold TNS stayed 0 with it. The GDS streamed again in 44 s.

5. Sign-off of the Vt hold stage (run 28b)
==========================================

``signoff run signoff/txs_top.toml --only`` with every check but lvs
(33 names), ``--record`` and twelve jobs, from 02:05, on the GDS
streamed from ``10_hold.odb``, with the slice's views and GDS of runs 24
and 27. It reached its verdict line in 4,324 s: SIGNOFF FAIL, 23
checks pass.

.. table:: Checks of the top, run 28b (final database after the Vt hold stage)

   ===========  =========================================================
   Check        Result
   ===========  =========================================================
   pass         lock, size, structure, design, equiv, bench, crossings,
                coverage, rtl, gatesim, grid, power, macros, placement,
                parasitics, corners, mutants, exceptions, clocks,
                constrained, sdc, ir, goals (23 checks); frozen,
                antenna, rebuilt, faults and record N/A (record: the 18
                figures were written to ``runs/signoff.csv``)
   slack        every timing item passes, in func, shift and mbist at
                SS, TT and FF: setup +26.1 ps (SS), hold +2.6 ps (FF)
                and +12.2 ps (TT); the check fails only on its pending
                row ``txs_top:slack``, which has nothing left to cover
                and is removed
   clocks       every item passes: clock slew 42.79 ps at TT against
                60 ps, port skew 43.79 ps at SS against 55.6 ps
   ir           VSS 1.789% and VDD 1.202% against 1.9%
   electrical   OPEN, 10 of 19 items: 12 pins over the slew limit at SS
                (worst ``wire3177/A`` 418 ps, then
                ``cpl_column_data[3639]_reg/D`` 385 ps), 11 at TT and 11
                at FF (46, 11 and 10 in run 27); at FF the slews hardly
                fall, so the wires' resistance sets them
   routing      OPEN, 4 of 38 items, 15,532 markers (6,268 end-of-line
                keep-outs, 4,310 shorts, 2,078 metal spacing, 1,394
                end-of-line spacing, 1,344 cut spacing, 138 cut shorts;
                M4 5,472, M2 4,404, M3 3,279); 14,246 in run 27
   drc          OPEN, 3 of 19 items pass, 4,751 markers on 941 of the
                die's 4,704 windows (M4 horizontal spacing 1,524, M4
                bends 1,172, M4 vertical spacing 1,026, V4 spacing 468,
                M5 spacing 264), most at x 341 to 348 um by the spine;
                4,630 in run 27
   levels       OPEN: the slice's own run of run 27 reads SIGNOFF FAIL
   ===========  =========================================================

Run 28a (section 3) read the same routing, DRC, electrical, IR and clock
figures to the digit: the Vt swaps change no wire and no marker. The top
draws 581.35 mW at the workload (581.2 mW in run 27), with 2,176,067 um
of wire.

6. Own checks
=============

On run 28's final databases (the top's of section 4 with the slice of
runs 24 and 27 eight times), after run 28b had written their netlists
and SPEF:

- Scan shift of the top: 9 chains, 34,204 cycles, PASS (416 s), on the
  final netlist after the Vt hold stage.
- SLVT share 4.15% of the chip's standard cells (slice 4.09%, top
  4.68%), PASS; utilization of the slice 56.59%, PASS.
- Flat timing FAIL (six runs, 39 minutes): setup -79.6 ps at SS in func
  and mbist into slice 3 on ``rst_core_n``, through the top's reset
  buffer chain (an input BUFx4, ten BUFx16f at R and two BUFx2,
  ``wire28220`` and ``wire32053``, 1,166.7 ps against its 1,111 ps
  maximum delay; TNS -1,182.9 ps in func); hold +3.9 ps at SS and -13.4
  ps at FF, out of slice 1 (``u_slice1/u_intake.csr_pop_seen_reg``
  through ``csr_credit[1]`` into ``u_cfg_decoder.credit_pipe[9]_reg``,
  whose clock arrives 84 ps after the slice flop's; TNS -35.5 ps), where
  the top's sign-off, which times the slices by their views, reads +2.6
  ps over the design; and the unconstrained endpoint in shift
  (``column_rst_n[1]_reg/D``) as before. Run 27 read setup -65.2 ps and
  hold -28.1 ps at FF.
- Clock figures FAIL (394 s): slice pins 334.7 to 352.3 ps after the
  port against 300 ps, slice flops 254.0 to 427.7 ps after their pin
  with 173.3 ps of skew, spine flops 624.9 to 766.3 ps after the port,
  the latest flop at 779.9 ps, and 191.1 ps of skew across the
  hierarchy, as in run 27 within 0.4 ps.
- Hierarchical drop FAIL on VDD at six of eight slices, up to 2.440% at
  slice 3 (top 1.030% plus the slice's 1.410%), as in run 27; VSS
  1.789% at most, PASS.

The reset check was not run again: the RTL has not changed, and its
netlist run (run 26) was on an earlier top.

7. A second ECO pass on the slice (probe)
=========================================

The slice's ECO stage met +1.0 ps of setup on the global route's
estimate in runs 24 and 27 and ended at -45.4 ps after its router round.
``flow/eco_again.sh`` ran its script again on the slice's ``8_eco.odb``
and ``8_eco.spef`` in a scratch folder, beside the top's sign-off, with
the slice's ECO settings and three threads::

    env NUM_QP= SDC=constraints/txs_slice_flow.sdc THREADS=3 DROUTE_END_ITER=1 \
      ECO_REROUTE=touched ECO_ELECTRICAL=0 \
      sh flow/eco_again.sh SCRATCH txs_slice 8_eco 9_eco

.. table:: Second ECO pass on the routed slice (scratch; three threads)

   ==============================  ====================================
   Step                            Result
   ==============================  ====================================
   before (the first pass's SPEF)  setup -45.4 ps, hold +8.7 ps
   setup repair                    9 endpoints; 15 cells resized (7 up,
                                   8 threshold voltage), 4 pin swaps;
                                   +0.1 ps
   hold repair (10 ps margin)      3 buffers, hold +10.0 ps
   rerouted                        14 cells new, resized or moved; 34
                                   nets
   router rounds                   17,022 violations after the first
                                   (67 min), 16,364 after the second
                                   (65 min); 26 GB at most
   after (its own SPEF)            setup +0.1 ps, hold +10.0 ps; 64,788
                                   cells
   ==============================  ====================================

Its GDS was streamed in the scratch folder and the slice's full
``signoff run`` (four jobs, its own ``--out``) read it there in
2,544 s. Every timing item passes in func, shift and mbist: setup
+0.14 ps at SS (``u_fetch.table_read[3]_reg`` into a fetch table entry's
clock gate; -45.4 ps in func and -15.4 ps in mbist before), hold
+10.0 ps at FF; the slack check failed only on its pending row, which
has nothing left to cover, and record on the moved setup figure
(recorded -45.4 ps). The rest is close to runs 24 and 27: routing
14,165 markers (14,613), DRC 687 (696), lvs 812 shorts (791), 919 slew
pins at SS (931), clock slew 150.04 ps on 2 pins and IR drop as before
(VDD 1.41%, VSS 0.978%); 20 checks pass. Its lock check was N/A there,
since the scratch folder has no locked limits beside it.

The pass is not a stage of the committed flow yet: the top's ECO stages
read the routed slice's views, so adopting it rebuilds the top from its
first ECO pass on (about four and a half hours here), which did not fit
in the time left for this run. Its database and extraction are kept
on this machine, outside the repository, for the next run. The
router's count barely moves (16,968 to 16,364), and each round costs an
hour at three threads for 34 rerouted nets, since the router's rounds
cover the whole block.

8. lvs of the top
=================

``signoff run signoff/txs_top.toml --only lvs`` (one job, its own
``--out``) started at 04:11 on run 28b's GDS, alone on the machine
after the own checks, under the guard that stops it when memory and swap
in use pass 100 GB. It printed no line but its header; its process held
5 to 6 GB for its first twelve minutes, then grew to 27 GB resident at
04:25 and 41 GB at 04:35, stayed at 44 to 46 GB resident (the machine's
memory) while the total in use climbed through swap, and the guard
stopped it at 04:48, 37 minutes in. (A dry run of the CI script that had started
beside it at 04:18 was stopped at 04:35 so as not to share the memory,
and run again afterwards.) The row ``txs_top:lvs`` keeps its 'tool:'
reason with this figure; the command was not changed or worked round.
Sign-off's routing check stands in for connectivity (4,037 shorts among
its 15,532 markers in run 28b).

9. Left for the next run
========================

- Adopt the slice's second ECO pass (section 7) as a stage: it closes
  the slice's slack at sign-off, and the top then rebuilds from its
  first ECO pass on the new views (about four and a half hours at
  twelve and four threads).
- The flat misses that the views hide: the raw reset's buffer chain
  into slice 3 (a maximum delay of 1,111 ps, missed by 79.6 ps; the
  chain is R-flavour BUFx16f with two BUFx2) and the hold of slice
  outputs into the spine at FF (-13.4 ps with 84 ps of clock skew).
  The Vt stage could weigh flat timing instead of the views.
- The route stage's own report most likely times the nets named like an
  instance without their wires (section 1); route_finish.tcl is an input
  of both levels' route and ECO stages, so mending it reruns them.
- Slew at the top: the 11 to 12 pins over the limit are set by wire
  resistance (the same at SS and FF), so a stronger driver will not mend
  them; they need a buffer or a wider wire.
- The top's DRC markers still gather at x 341 to 348 um, y 244 to 256 um,
  the spine's north edge in front of slice 1's pins.
