.. ---------------------------------------------------------------
.. 26_rebuild_signoff.rst  both levels rebuilt, sign-off of both
.. ---------------------------------------------------------------

==========================================================
Run 26: Both Levels Rebuilt From an Empty Folder, Sign-off
==========================================================

Short excerpts of the runs' reports are kept beside this record as
``26_reports.txt``, and its rows in ``runs.csv`` are 26a to 26q. This run
started on a new machine with an empty build folder. Sections 1 to 4 and
6 ran on the sources of commit 2c9d13c (run 25's last commit); the two
flow changes of section 5 came out of them and were committed during the
run (3b6acc2 and 67f5474), after the stages that they would change had
run.

1. Rebuild
==========

``make slice-groute``, then ``make slice-route`` and ``make top-route``
side by side (nine and six threads), then ``make slice-gds
slice-final-views``, rebuilt both levels from an empty folder. Every
stage up to the detailed route gave the figures of runs 23 and 24 to the
last digit (the same cells, slacks, global-route overflow and router
violations), so the flow repeats at a pinned thread count on a new
machine as it did on the old one.

.. table:: Stage times, run 26 (seconds, from ``flow/stage.sh``)

   ====================  =====  =====
   Stage                 Slice  Top
   ====================  =====  =====
   synthesis             32     6
   floorplan and grid    73     26
   placement             179    193
   tree                  315    193
   global route          649    360
   detailed route        4,011  2,568
   ECO stage             2,564  1,751
   GDS                   22     39
   ====================  =====  =====

The slice's two router rounds took 26 min 45 s (52,213 violations) and
34 min 35 s (13,599), after 3 min 19 s of pin access, at nine threads and
31.2 GB at most, against 92 and 122 minutes in run 23 with the same
counts. The top's one round took 38 minutes at six threads (51,239 in
the round, 41,347 in the report), against 106 in run 24. A CI dry run of
commit 2c9d13c on this machine (``.ci/run`` in a fresh clone, empty HOME)
passed 9 of 9 steps; its function checks, flows and early checks took
1,243 s.

2. Slice ECO stage with electrical repair
=========================================

The slice's ECO stage ran for the first time with the script of commit
832615b (electrical repair before setup and hold repair), which run 25
had only previewed up to its router:

.. table:: Slice ECO stage, run 26 (flow's timing at SS)

   ==============================  ==============================
   Step                            Result
   ==============================  ==============================
   before (route stage's SPEF)     setup -88.8 ps, hold +1.0 ps
   electrical repair               655 slew and 7 capacitance
                                   misses, 1,094 buffers in 655
                                   nets, 49 cells resized; setup
                                   -61.5 ps
   setup repair                    -29.9 ps; rebuffering failed
                                   (RSZ-0075) on the staging
                                   registers' write-data nets
   hold repair                     303 buffers, hold +10.0 ps
   rerouted                        1,469 cells, 2,476 nets
   router round                    24 min 41 s, 33.1 GB at most;
                                   32,589 violations
   after                           setup -827.3 ps, hold -2.5 ps
   ==============================  ==============================

The -827.3 ps path runs from ``u_staging.queue_valid[2]_reg`` into bank
2's write data: the electrical repair's ``wire5992`` (BUFx2) drives
86.7 fF after the router round, and the NAND2 behind it takes 1,099 ps.
Run 24's ECO stage (setup and hold repair alone) had ended at -45.4 ps
with 16,968 violations on the same routed slice.

The slice's full ``signoff run signoff/txs_slice.toml`` (three jobs,
3,761 s) on that database:

.. table:: Checks of the slice, run 26

   ===========  =========================================================
   Check        Result
   ===========  =========================================================
   pass         lock, size, structure, design, equiv, crossings, bench,
                placement, rtl, coverage, gatesim, grid, power, macros,
                parasitics, corners, mutants, exceptions, constrained,
                sdc, goals (21 checks); frozen, antenna, rebuilt, levels
                and faults N/A
   record       FAIL, 18 of 20 items: setup -0.827 ns against the
                recorded -0.045 ns, wire 813,200 um against 742,242 um
   slack        OPEN: setup -827.3 ps at SS in func (121 of 33,388
                endpoints), -529.6 ps in mbist; hold -2.5 ps at FF on 2
                scan endpoints
   electrical   OPEN: 664 pins over the slew limit at SS (worst 2.234
                ns), 37 over capacitance (77.6 fF against 46.08 fF)
   clocks       OPEN: clock slew 151.9 ps at TT on 2 of 15,932 pins
   ir           OPEN: VDD 1.411%, VSS 0.981% against 0.5%
   routing      OPEN: 3 of 37 items pass
   drc          OPEN: 3 of 16 items pass; most markers at x 199 to
                207 um beside the east banks, as in run 24
   lvs          OPEN: 766 shorts (run 24: 791)
   ===========  =========================================================

The verdict is SIGNOFF FAIL, on record alone: the record check compares
the run's figures with those that run 24 recorded, and no pending row
covered it. The row ``txs_slice:record`` now does. The slice draws
64.2 mW at the workload. Scan shift on the final netlist passes (8
chains, 4,112 cycles).

3. The slice's ECO stage without electrical repair
===================================================

On a copy of the same routed slice in a scratch folder, the ECO script
with electrical repair left out (the script of commit 67f5474 with
``ECO_ELECTRICAL=0``, nine threads, one router round) gave run 24's ECO
stage exactly: setup repair stopped once (RSZ-0074) at -53.5 ps, the
repair without buffering reached +1.0 ps, hold repair +10.0 ps, 330 cells
and 682 nets were routed again, and after 22 minutes of router round it
ended with 16,968 violations, setup -45.4 ps (TNS -105.0 ps), hold
+8.7 ps and 64,785 cells. It was meant to be stopped before its router
round to leave the machine to the top's ECO stage, but the command that
should have stopped it matched no process, so it ran beside that stage to
its end. Commit 67f5474 makes electrical repair a setting of the ECO stage
(``ECO_ELECTRICAL``), off in the slice (``SLICE_ECO_ELECTRICAL=0``) and on
in the top, whose run 25 repaired 365 slew misses with it. The top's
sign-off below still rests on section 2's slice.

4. Top ECO stage
================

The top's ECO stage ran on run 26's route (the same as run 24's) with the
views of section 2's slice. Its first start stopped after hold repair,
35 minutes in, with 'invalid command name "eco_slackair"': the stage's
script had been edited in the checkout (commit 67f5474's change) while
the stage ran, and OpenROAD reads a script as it goes. The stage was
started again with the same command (``make -n top-gds``'s, through
``flow/stage.sh``), since ``make`` itself would by then also have rebuilt
the top from its tree (section 5).

.. table:: Top ECO stage, run 26 (flow's timing at SS)

   ==============================  ==============================
   Step                            Result
   ==============================  ==============================
   before (route stage's SPEF)     setup -13.5 ps, hold -65.3 ps
   electrical repair               367 slew misses, 349 buffers in
                                   320 nets, 48 resized; setup
                                   -4.3 ps
   setup repair                    +4.4 ps
   hold repair                     2,433 buffers on 1,040
                                   endpoints, hold +10.0 ps
   rerouted                        2,831 cells, 56,130 nets (every
                                   signal net)
   router round                    23 minutes at twelve threads,
                                   23.1 GB at most; 50,817 in the
                                   round, 41,040 in the report
   after                           setup -42.5 ps (TNS -83.5 ps),
                                   hold -3.6 ps
   ==============================  ==============================

The worst path is run 25's: ``u_rdreq_arb.g_slice[6].main_valid[0]_reg``
into ``host_rdreq_addr[35]_reg``, now 25 ps worse after the router round.
The stage took 1,751 s and the GDS 39 s.

5. The top's clock leaves
=========================

Run 25's top failed clock slew on 40 completion-column flops (104.7 ps at
TT against 60 ps). A probe of run 26's globally routed top (the flow's
estimate at SS, a scratch OpenROAD session not kept) found 65 clock pins
over 80 ps and 38 over 100 ps. The worst were

- a cloned completion-column clock gate that tap 10 drove 202 um away
  (236.9 ps; the tree builder's clone of run 23, whose tap the flow
  merges back but whose gate it keeps);
- the flops of ``clock_crowd_split_2``, 22 flops over 38 um in x and
  102 um in y (up to 122.3 ps): the leaf pass cut long leaves by x alone,
  and left the groups near the driver on it;
- ungated leaves of the spine's free buffers over 45 to 66 um (up to
  114 ps).

Commit 3b6acc2 halves each leaf over 60 um (x plus y, the driver
included) along its longer side until every group spans 40 um at most,
clock gates among the sinks, and gives every group its own buffer
(BUFx8 above eight sinks, else BUFx4). The first try of that change left
the spine 18.7 ps later than the slices, because the balance loop put a
29 ps delay buffer where the two means were 11.3 ps apart; the loop now
takes such a buffer out again. The tree stage with both parts, then
global route, ran on the same placement in a scratch folder; that run's
script gave the new balance message another number and text, and is
otherwise the commit's:

.. table:: Top clock leaves, run 26 (global route, flow's estimate at SS)

   ===============================  ===========  ===========
   Figure                           2c9d13c      3b6acc2
   ===============================  ===========  ===========
   leaf buffers                     10           159
   clock pins over 80 / 100 ps      65 / 38      0 / 0
   worst clock slew                 236.9 ps     51.5 ps
   spine flops after the tree       659.1 to     655.3 to
                                    778.3 ps     758.4 ps
   setup / hold                     +11.0 /      -8.9 /
                                    +2.2 ps      +5.0 ps
   gcell edges over                 9            7
   ===============================  ===========  ===========

The new tree was not routed in this run, so the sign-off below is on the
tree of commit 2c9d13c.

6. Top sign-off
===============

``signoff run signoff/txs_top.toml`` on the top's own configuration ran
every check but lvs (``--only`` with the other 32 names, ``record``
among them; twelve jobs) from 16:15 to its verdict line in 4,399 s, its
DRC ending for the first time since run 21. Its verdict line reads
SIGNOFF FAIL, on record (no row of the top in ``runs/signoff.csv``);
``--only`` makes the run no sign-off in any case.

.. table:: Checks of the top, run 26 (final database after the ECO stage)

   ===========  =========================================================
   Check        Result
   ===========  =========================================================
   pass         lock, size, structure, design, equiv, crossings, bench,
                coverage, gatesim, power, placement, parasitics, corners,
                grid, mutants, macros, exceptions, constrained, sdc,
                goals, rtl (21 checks); frozen, antenna, rebuilt and
                faults N/A
   record       FAIL: ``runs/signoff.csv`` has no row for the top
   slack        OPEN, 49 of 54 items: setup -42.5 ps at SS in func and
                mbist (3 of 27,619 endpoints, -83.5 ps in all,
                ``u_rdreq_arb.g_slice[6].main_valid[0]_reg`` into
                ``host_rdreq_addr[35]_reg``); hold -3.6 ps at FF in func,
                shift and mbist on 4 endpoints
                (``u_slice0/rdreq_addr[10]`` into
                ``u_rdreq_arb.g_slice[0].skid_request[29]_reg``)
   electrical   OPEN, 10 of 19 items: 177 pins over the slew limit at SS
                (worst ``wire18291/A`` 413 ps), 19 at TT, 14 at FF
   clocks       OPEN, 21 of 24 items: clock slew 104.4 ps at TT on 39 of
                9,164 pins (``cpl_column_data[3564]_reg/CLK``)
   ir           OPEN, 1 of 2 items: VSS 1.918% against 1.9% at the same
                buffer on the west edge as in run 25; VDD 1.245%
   routing      OPEN, 4 of 43 items, 41,274 markers (14,503 end-of-line
                keep-outs, 14,481 shorts, 5,022 metal spacing, 3,819 cut
                spacing, 3,103 end-of-line spacing; M2 14,677, M4 11,851,
                M3 6,900), 3,696 s
   drc          OPEN, 3 of 23 items, 11,283 markers on 941 of the die's
                4,704 windows (M4 bends 3,248, M4 spacing 2,776 and
                2,575, M5 spacing 439, M5 bends 127, M6 spacing 124 and
                46, M6 bends 74), most at x 341 to 347 um on the spine's
                edges; 601,485 markers in 22 rules that stock blocks
                break too are not judged
   levels       OPEN: the slice's own run reads SIGNOFF FAIL
   ===========  =========================================================

The top draws 587.5 mW at the workload with each slice at its run's
64.22 mW (its own cells 73.7 mW: internal 32.9, switching 40.7, leakage
0.2).

lvs ran on its own beside the main run (``--only lvs``, one job, its own
``--out``), under a guard at 100 GB of memory and swap in use. In 20
minutes it took the machine to 77 GB (its process 39 GB resident and the
rest in swap), with no result, while the main run's checks slowed in the
swapping, and it was stopped by hand. The row ``txs_top:lvs`` keeps its
'tool:' reason; the command was not changed or worked round.

7. Own checks
=============

On run 26's final databases (the top's final database with the slice's
eight times):

- Scan shift: slice 8 chains, 4,112 cycles, PASS; top 9 chains, 34,204
  cycles, PASS.
- Reset: the RTL of both levels and both final netlists PASS.
- SLVT share 4.34% of the chip's standard cells (slice 4.38%, top
  3.93%), PASS; slice utilization 56.85%, PASS.
- Flat timing FAIL: setup -828.8 ps at SS in func and -531.1 ps in mbist
  (inside the slices, the slice's own miss), -4.2 ps into a slice; hold
  -10.5 ps at FF out of a slice (TNS -190.8 ps); one unconstrained
  endpoint in shift (``column_rst_n[1]_reg/D``), as in run 25.
- Clock figures FAIL: slice pins 326.3 to 354.9 ps after the port, slice
  flops up to 434.0 ps after their pin with 175.9 ps of skew, the latest
  flop 788.9 ps after the port, 204.7 ps of skew across the hierarchy.
- Hierarchical drop FAIL on VDD: 2.533% at slice 3 (top 1.122% plus the
  slice's 1.411%); VSS 1.808% at most.

8. Left for the next run
========================

A ``make`` from commit 67f5474 or later reruns the slice's ECO stage
without electrical repair, its GDS and views, and the top from its tree
(commit 3b6acc2) through its ECO stage and GDS. Its sign-off then shows
whether the slice returns to run 24's figures and whether the top's
clock slew passes once routed; the top's lvs has never given a result on
this machine.
