.. ---------------------------------------------------------------
.. 27_top_grid_rounds.rst  top grid, new tree, three ECO rounds
.. ---------------------------------------------------------------

===================================================================
Run 27: The Top's New Tree, Wider M8 and Three ECO Router Rounds
===================================================================

Short excerpts of the runs' reports are kept beside this record as
``27_reports.txt``, and its rows in ``runs.csv`` are 27a to 27j. Run 27
starts from run 26's build folder on the same machine: the slice rebuilt
with the committed flow (its ECO stage without electrical repair, which
run 26 left in the build folder after its record was written), and the
top of run 26. The top's stages below ran on the sources of commit
a66fa75, from a copy of the checkout in a folder of its own, so that the
checkout could be edited while they ran.

1. Slice sign-off
=================

``signoff run signoff/txs_slice.toml`` (four jobs, 2,461 s) on the slice
that the committed flow builds (ECO stage with
``SLICE_ECO_ELECTRICAL=0``) gave run 24's figures to the digit: 21 checks
pass, record among them (setup -45.4 ps and 742,242 um of wire against
the recorded run 24), and routing (14,613 markers), IR (VDD 1.41%, VSS
0.978%), DRC (10 of 13 items, 696 markers), lvs (791 shorts), slack
(setup -45.4 ps in func, -15.4 ps in mbist), clocks (150.17 ps at TT on
2 pins) and electrical (931 slew pins at SS) are open on their rows. The
verdict line read SIGNOFF FAIL on record alone, because the pending row
``txs_slice:record`` (written for run 26's regressed slice) had nothing
left to cover. The row is removed, so that every check that this run
failed has its row; the run was not repeated without it. The slice draws
63.33 mW at the workload.

Commit a66fa75 edits the ECO script that the slice's stage also runs.
With the slice's settings the script issues the same commands as before
(no margins are set in the slice's configuration, and electrical repair
stays off), and the slice's ECO stage, run again with the new script in
a scratch folder (nine threads), wrote a database identical to the build
folder's byte for byte (the same MD5 sum; setup -45.4 ps, hold +8.7 ps,
16,968 router violations). The build folder's record of the stage's
inputs was then brought up to the new script's hash by hand, so that a
``make`` from a66fa75 finds the slice unchanged.

2. Changes (commit a66fa75)
===========================

- The top's M8 straps widen from 1.6 um to 2.0 um, the deck's largest M8
  width (M8.W.5), for the VSS drop at the spine's west end (1.918%
  against 1.9% in run 26, 41 um from the first VSS bump column).
- The ECO stage reads margins from the level's configuration: the top's
  are 20% of the slew limit for electrical repair, 30 ps of setup and
  16 ps of hold (10 ps before). Run 26's top ECO stage met setup
  (+4.4 ps) and hold (+10.0 ps) on the global route's estimate and ended
  at -42.5 ps and -3.6 ps after its router round, with 177 slew pins at
  sign-off.
- The top's ECO stage, which takes up every signal net's wires and routes
  them again from their guides, runs three router rounds
  (``TOP_ECO_DROUTE_END_ITER=2``) in place of one: its single round left
  about 41,000 violations in runs 24 to 26.

3. Top stages
=============

``make -n top-gds``'s commands for the top, through ``flow/stage.sh``
(the slice's stages were current), ran from synthesis on (8 s, the
same netlist), since the grid script and the top's configuration, an
input of every stage, changed; the tree is commit
3b6acc2's, routed here for the first time.

.. table:: Top stages, run 27 (flow's timing at SS and FF)

   ================  ========  ============================================
   Stage             Time      Result
   ================  ========  ============================================
   grid              17 s      M8 straps 2.0 um wide
   placement         164 s     39,575 cells, setup -10.1 ps (as run 26)
   tree              204 s     setup +18.5 ps, hold -24.6 ps
   global route      380 s     setup -8.9 ps, hold +5.0 ps, 7 gcell edges
                               over (as run 26's scratch global route of
                               3b6acc2)
   detailed route    2,789 s   one round at six threads: 52,067 in the
                               round, 41,827 in the report; setup +7.6 ps,
                               hold -92.5 ps
   ECO stage         4,645 s   see below
   GDS               39 s
   ================  ========  ============================================

.. table:: Top ECO stage, run 27 (twelve threads)

   ==============================  ====================================
   Step                            Result
   ==============================  ====================================
   before (route stage's SPEF)     setup -8.3 ps, hold -60.5 ps
   electrical repair (20% slew     1,415 slew misses, 1,605 buffers in
   margin)                         1,259 nets, 200 resized; setup
                                   -14.7 ps
   setup repair (30 ps margin)     +30.9 ps (19 cells resized)
   hold repair (16 ps margin)      3,526 buffers on 2,258 endpoints,
                                   hold +16.0 ps
   rerouted                        5,339 cells new, resized or moved;
                                   58,756 nets (every signal net)
   router rounds                   51,370 violations after the first
                                   (26 min), 17,172 after the second
                                   (31 min), 15,514 after the third
                                   (14 min); 24.6 GB at most
   after (the stage's own SPEF)    setup -95.7 ps (TNS -304.5 ps), hold
                                   -28.1 ps; 55,509 cells
   ==============================  ====================================

The worst setup path enters at ``host_rdreq_ready`` on the die's west
edge (x 0, y 272.9 um) and reaches the arbiter's output clock gate
``u_rdreq_arb.u_out_main_gate.u_icg`` at x 193.6 um through three hold
buffers (BUFx2) that hold repair spaced about 50 um apart on the input's
route, a BUFx2 and a BUFx16f of earlier repair: on the estimate it met
the 30 ps margin, and routed its BUFx2 stages take 64 to 116 ps each. The
other setup misses are run 26's, slice 3's read-request arbiter into the
host read registers (``host_rdreq_len[3]`` -36.3 ps, ``host_rdreq_addr``,
``host_rdreq_tag``). The hold misses are scan paths into the arbiter's
skid registers (``csr_column_addr[48]_reg`` into
``u_rdreq_arb.g_slice[3].skid_request[81]_reg/SI``, -28.1 ps at FF) and
``u_rdreq_arb.g_slice[7]`` in-request to skid-request paths (-19 ps).

So three rounds cut the router's count by 62% (41,040 to 15,514), and
the larger margins did not hold: the routed timing is worse than run
26's on both setup and hold. Which of the three changes costs the
timing (the margins' 2,300 extra buffers, or the later rounds' detours)
was not separated: that takes another ECO stage with one of them
undone.

4. Top sign-off
===============

``signoff run signoff/txs_top.toml --only`` with every check but lvs
(33 names), ``--record`` and twelve jobs, from 21:34, on the final
database and GDS of section 3 and the slice's views and GDS of section 1.

It reached its verdict line in 4,626 s (SIGNOFF FAIL; ``--only`` makes
the run no sign-off in any case), and wrote the top's first figures to
``runs/signoff.csv``.

.. table:: Checks of the top, run 27 (final database after the ECO stage)

   ===========  =========================================================
   Check        Result
   ===========  =========================================================
   pass         lock, size, structure, design, equiv, crossings, bench,
                coverage, gatesim, power, placement, parasitics, corners,
                grid, mutants, macros, exceptions, constrained, sdc,
                goals, rtl (21 checks); frozen, antenna, rebuilt and
                faults N/A
   clocks       every item passes: clock slew 42.95 ps at TT against
                60 ps (``cpl_column_data[1911]_reg/CLK``; 104.4 ps on 39
                pins in run 26), port skew 43.95 ps at SS against
                55.6 ps; the check fails only on its pending row, which
                had nothing left to cover and is removed
   ir           every item passes: VSS 1.787% (12.5 mV, the completion
                fan-out's clock buffer at x 9.6 um on the west edge) and
                VDD 1.199% against 1.9% (1.918% and 1.245% in run 26);
                its pending row is removed
   record       the 18 figures were written (``--record``); the check
                fails only on the pending row ``txs_top:record``, which
                is removed
   slack        OPEN, 46 of 54 items: setup -94.1 ps at SS in func and
                mbist (11 of 27,619 endpoints, -301.2 ps in all); hold
                -28.1 ps at FF in func, shift and mbist (106 endpoints,
                -599.9 ps in all) and -6.3 ps at TT (3 endpoints)
   electrical   OPEN, 10 of 19 items: 46 pins over the slew limit at SS
                (worst ``_16927_/A`` 398 ps), 11 at TT, 10 at FF (177,
                19 and 14 in run 26)
   routing      OPEN, 4 of 38 items, 14,246 markers (5,954 end-of-line
                keep-outs, 3,621 shorts, 1,984 metal spacing, 1,324
                end-of-line spacing, 1,236 cut spacing; M4 4,747, M2
                3,370, M3 2,050), 3,872 s; run 26: 41,274
   drc          OPEN, 3 of 18 items, 4,630 markers on 941 of the die's
                4,704 windows (M4 horizontal spacing 1,512, M4 bends
                1,156, M4 vertical spacing 992, V4 spacing 451, M5
                spacing 250), most at x 341 to 348 um by the spine; run
                26: 11,283 in 20 of 23 items; 642,372 markers in 19
                rules that stock blocks break too are not judged
   levels       OPEN: the slice's own run (section 1) reads SIGNOFF FAIL
   ===========  =========================================================

The top draws 581.2 mW at the workload (587.5 mW in run 26), and
2,171,870 um of wire in the recorded figures.

5. A second ECO stage on the routed top (probe)
===============================================

The ECO script was run a second time on section 3's final database, in
a scratch folder that is not kept (the stage's SPEF in place of the route
stage's, the routed slice's views, four threads, ``ECO_REROUTE=touched``
and two router rounds, ``DROUTE_END_ITER=1``), beside the sign-off run.
It repairs from the routed wires, not from the global route's estimate
of every net, and routes again only the nets on new, resized or moved
cells.

.. table:: Second ECO pass on the routed top, run 27 (scratch; four threads)

   ==============================  ====================================
   Step                            Result
   ==============================  ====================================
   before (section 3's SPEF)       setup -95.7 ps, hold -28.1 ps
   electrical repair               387 slew misses, 341 buffers in
                                   381 nets, 8 resized; slacks
                                   unchanged
   setup repair (30 ps margin)     +30.7 ps
   hold repair (16 ps margin)      1,152 buffers on 690 endpoints,
                                   hold +16.0 ps
   rerouted                        1,524 cells new, resized or moved;
                                   2,854 nets
   router rounds                   28,186 violations after the first,
                                   16,907 after the second (1 h 47 min
                                   at four threads, partly in swap)
   after (its own SPEF)            setup +26.1 ps, hold -10.4 ps;
                                   57,002 cells
   ==============================  ====================================

So a repair on the extracted wires, with only the touched nets routed
again, kept setup (+30.7 to +26.1 ps) where the first pass lost 126 ps,
and gave 1,393 more router violations than it started from. Its hold
loss (+16.0 to -10.4 ps) is close to the first pass's (+16.0 to
-28.1 ps). This pass is not in the committed flow, and its database was
not signed off; it is the next step (section 8).

6. lvs of the top
=================

``signoff run signoff/txs_top.toml --only lvs`` (one job, its own
``--out``) started at 23:00 on section 3's GDS, under a guard that stops
it when memory and swap in use on the machine pass 100 GB. It printed no
line but its header; its process reached 28 GB resident (the rest in
swap), and the guard stopped it at 23:33, 33 minutes in, while the flat
timing check and the probe of section 5 held about 20 GB beside it. The
row ``txs_top:lvs`` keeps its 'tool:' reason with this figure; the
command was not changed or worked round. Sign-off's routing check
stands in for connectivity (3,621 shorts among its 14,246 markers).

7. Own checks
=============

On run 27's final databases (the top's of section 3 with the slice's
eight times), after the sign-off run had written their netlists and
SPEF; ``make flat-timing`` ran beside the lvs try of section 6:

- Scan shift of the top: 9 chains, 34,204 cycles, PASS (407 s). The
  slice's netlist is run 24's, whose shift passed in runs 24 and 26.
- SLVT share 4.14% of the chip's standard cells (slice 4.09%, top
  4.62%), PASS; slice utilization 56.59%, PASS.
- Flat timing FAIL: setup -65.2 ps at SS in func and mbist into slice 3,
  on ``rst_core_n`` through the top's reset buffer chain to the slice's
  reset synchronizer (a BUFx2, ``wire28220``, drives 37 fF in that
  chain at 249 ps of slew; TNS -1,305.1 ps in
  func); hold -2.2 ps at SS and -28.1 ps at FF, -13.2 ps out of a slice
  (TNS -786.0 ps); one unconstrained endpoint in shift
  (``column_rst_n[1]_reg/D``, as before).
- Clock figures FAIL: slice pins 334.5 to 352.1 ps after the port
  against 300 ps, slice flops up to 427.6 ps after their pin with
  173.3 ps of skew, the latest flop 779.7 ps after the port (788.9 ps in
  run 26), 191.1 ps of skew across the hierarchy (204.7 ps).
- Hierarchical drop FAIL on VDD: up to 2.440% at slice 3 (top 1.030%
  plus the slice's 1.410%), over 2.4% at six of the eight slices (2.385%
  to 2.440%; 2.533% in run 26); VSS 1.787% at most, PASS.

The reset check was not run again: the RTL has not changed, and its
netlist run (run 26) was on the previous top.

8. Left for the next run
========================

- Make the second ECO pass of section 5 a stage of the flow (the top's
  ECO stage again on its own routed database, touched nets only, two
  router rounds), then sign it off: on the probe it took setup from
  -95.7 to +26.1 ps and hold from -28.1 to -10.4 ps for 1,393 more
  router violations.
- Hold after routing: both passes lost 26 to 44 ps of hold between the
  repair's estimate and the routed result, on scan and skid-register
  paths of the read-request arbiter; the margin or the paths themselves
  need a closer look.
- The top's DRC markers gather at x 341 to 348 um, y 244 to 256 um, the
  spine's north edge in front of slice 1's pins, as in run 21.
- The top's lvs: no result on this machine in four tries.
