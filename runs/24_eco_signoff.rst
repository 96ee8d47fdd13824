.. ---------------------------------------------------------------
.. 24_eco_signoff.rst  ECO stages, GDS and sign-off of both levels
.. ---------------------------------------------------------------

=============================================================
Run 24: ECO Stages, GDS and Sign-off of Both Levels
=============================================================

Short excerpts of the runs' reports are kept beside this record as
``24_reports.txt``. Run 24 starts from run 23's build folder: the slice
routed for two rounds and the top placed, tree-built and globally routed
(section 2 of run 23's record). Each stage below names the commit of its
sources.

1. Changes
==========

- The ECO stage renames nets that share their name with an instance
  (``fanout_N``, from the fanout buffers; 2,518 in the slice, 862 in the
  top), in the database and in a copy of the route stage's SPEF, before it
  times the routed database (commit 2e7df48). Without the rename the
  timer read over 1,000 STA-1652 warnings and lost part of those nets'
  parasitics: on run 23's routed slice it read setup +3.1 ps and hold
  -39.1 ps, where sign-off reads -88.8 ps (mbist) and hold met. With the
  rename a session on the same database read setup -88.81 ps at SS, the
  figure of sign-off's slack check, and no STA-1652 warning; the ECO
  stage then read hold +1.0 ps. The GDS stage shares the rename.
- The ECO stage repairs setup before hold (commit eafbc87). Setup
  rebuffering stopped with RSZ-0074 ('found route to 1 pins, expected
  2') on ``u_staging.queue_valid[2]_reg/QN``; a repair that stops keeps
  what it changed, and setup repair then goes on without buffering
  (commit 6f88fb3).
- Where the ECO stage's router stops with DRT-1231 (a pin without an
  access point), the wires of each named pin's net are taken up and the
  router runs again, up to three times (commit 009731e; section 4).
- The top's detailed route runs one router round by default
  (``TOP_DROUTE_END_ITER`` = 0, commit 94cc5f5): its first round alone
  takes about an hour and a half beside the slice's stages.

2. Slice ECO stage
==================

Three earlier starts decided the changes of section 1 (rows 24h, 24i
and 24k of ``runs.csv``). The first (commit 94cc5f5) read the route SPEF
with over 1,000 STA-1652 warnings and was stopped right after, once the
warnings were seen; a session on the same database with the nets renamed
then read -88.8 ps where the flow had read +3.1 ps. The second (commit
2e7df48, hold repair first) found 296 hold and 50 setup endpoints and
stopped with RSZ-0074 in setup repair. The third (commit eafbc87, setup
first, a stopped repair caught) stopped the same way on the same net,
so the stop did not come from the hold buffers; it went on at -53.5 ps,
repaired hold to +10.0 ps, and was stopped by hand in its router round so
that commit 6f88fb3 could add setup repair without buffering after such
a stop. The run below is the fourth start.

``make slice-eco`` on run 23's routed slice (sources of commit 6f88fb3,
nine threads):

.. table:: Slice ECO stage, run 24 (flow's timing at SS and FF)

   ==============================  ====================================
   Step                            Result
   ==============================  ====================================
   before                          setup -88.8 ps, hold +1.0 ps
   setup repair                    stopped by RSZ-0074 at -53.5 ps
   setup repair without buffers    +1.0 ps (20 resized, 12 of them Vt,
                                   5 pin swaps, 1 clone, 1 buffer)
   hold repair (10 ps margin)      296 endpoints, hold +10.0 ps
   legalized and rerouted          330 cells, 682 nets
   router round                    16,968 violations in 60 min,
                                   peak 32.1 GB
   after (route SPEF of the ECO)   setup -45.4 ps, hold +8.7 ps
   ==============================  ====================================

The router's single ECO round did not keep the two-round route's count:
the router ran it as its first round (iteration 0, whose progress
lines cover the whole block) and ended at 16,968 violations, against
13,599 before; why the count rose was not examined further. The setup repair had met
timing with the global route's estimate on the 682 rerouted nets; after
the round the worst path (``u_staging.queue_valid[2]_reg`` into bank 2's
write data) ends in an ``AO21x1`` and a ``NAND2x1`` that drive 38.1 fF
and 26.7 fF with 375 ps and 410 ps of slew. The stage repairs timing
only, so the 931 pins over the slew limit (section 3) are not touched
by it.

The GDS stage took 31 s and each final view (one corner a session)
about three minutes.

3. Slice sign-off
=================

``signoff run signoff/txs_slice.toml`` (eight jobs, ``--record``) on the
slice's final database and GDS read SIGNOFF OPEN in 2,623 s: 21 checks
pass, and routing, IR, DRC, LVS, slack, clocks and electrical are open
on their pending rows.

.. table:: Open checks of the slice, run 24

   ===========  =========================================================
   Check        Figures
   ===========  =========================================================
   routing      31 of 34 items fail, 14,613 markers: end-of-line keep-outs
                6,221, shorts 3,758, metal spacing 2,304, end-of-line
                spacing 1,473, cut spacing 695, cut shorts 158, corner
                spacing 3, minimum area 1 (run 23 before the ECO: 12,281)
   lvs          6 of 7 items; 791 shorts (2,398 after one round in run 20)
   drc          10 of 13 rule items, 696 markers, most at x 201 to 206 um
                beside the east banks (M4 spacing 376, M4 bends 132)
   slack        setup -45.4 ps at SS in func (6 endpoints, TNS -80.5 ps)
                and -15.4 ps in mbist (4 endpoints); hold +8.7 ps at FF,
                met everywhere
   clocks       12 of 15 items: clock slew 150.2 ps at TT against 60 ps on
                2 of 15,932 clock pins (``u_staging.read_last_bank[0]_reg``);
                port registers within 37.9 ps of their mean arrival at SS
                against 55.6 ps (failed in run 20 at 87 ps)
   electrical   931 pins over the slew limit at SS (worst ``hold4817/A``
                1.071 ns), 5 over capacitance (55.11 fF against 46.08 fF),
                15 ports that meet logic with no buffer (``csr_credit``,
                ``db_credit``, ``egress_tready``, ``egress_tvalid``,
                ``mbist_done`` and 10 more)
   ir           VDD 1.41%, VSS 0.98% against 0.5%, at the bank clock tap
                ``memory_clock_tap_1``
   ===========  =========================================================

Power is 63.3 mW on the bench's workload (38.1 mW of it in the SRAMs).
The run's ``--record`` wrote its figures to ``runs/signoff.csv`` (the
slice's rows; committed with commit 009731e).
The five ports named under electrical were read in the route stage's
database as well (``7_final.odb``): each is driven or loaded by logic
there too, so for those five the missing buffer is not the ECO stage's
doing; the other ten were not read.

4. Top route and ECO stage
==========================

``make top-route`` (commit 94cc5f5, six threads, one router round) on
run 23's globally routed top, beside the slice's ECO stage:

.. table:: Top route, run 24

   ==============================  ====================================
   Step                            Result
   ==============================  ====================================
   router round                    106 min, peak 15.9 GB; 51,239
                                   violations in the router's log at
                                   the end of the round, 41,347 in its
                                   report (run 22: 52,466)
   flow's timing after fill        setup +13.9 ps, hold -92.4 ps (route
                                   SPEF read back with the STA-1652
                                   losses of section 1)
   ==============================  ====================================

A first start of the top's ECO stage, from ``make top-gds`` on commit
6f88fb3 (row 24j), stopped with DRT-1231 on
``u_test_ctrl.u_core_reset_sync.stage1_reg/SETN`` after the same repair.
The top's ECO stage (commit 009731e, run through ``flow/stage.sh`` with
the input list that ``make top-eco`` gives, since ``make`` would first
have run the slice's ECO stage again for its changed script) renamed
862 nets, read setup -13.5 ps and hold -69.7 ps (the figures of sign-off
in section 5), repaired setup to +7.0 ps (5 resized, 1 pin swap) and
hold to +10.0 ps (1,071 endpoints), and took up the wires of 3,278 nets
on 2,114 new, resized or moved cells. Its router then stopped three
times with DRT-1231, each time on another pin without an access point:
``u_test_ctrl.u_core_reset_sync.stage1_reg/SETN``, then
``cpl_column_data[2299]_reg/SI``, then
``u_rdreq_arb.g_slice[6].in_request[90]_reg/SI``. Taking up the named
pin's net, as the stage now does, moved the stop to the next pin, so the
stage ended without ``8_eco.odb`` after its third attempt. The two scan
inputs are on nets that hold repair had buffered; the cause (access
points that the router does not compute again for the cells beside the
legalized repairs is one candidate) was not examined. The top's final
GDS and its sign-off on the ECO database were therefore not made.

5. Top sign-off on the one-round route
======================================

The route stage's database was streamed to GDS by the project's GDS
script into a scratch folder (with the slice's final GDS of section 2
inside), and ``signoff run`` was given a copy of
``signoff/txs_top.toml`` whose ``[files]`` name that database and GDS and
whose ``name`` is ``txs_top``, so its misses are judged against the
pending list. It ran every check but routing, DRC, LVS and record (seven
jobs, 3,300 s): 21 pass (lock, size, structure, design, equiv, bench,
crossings, placement, coverage, rtl, gatesim, grid, macros, parasitics,
corners, power, mutants, exceptions, constrained, sdc, goals).

.. table:: Open and failed checks of the top, run 24 (one-round route)

   ===========  =========================================================
   Check        Figures
   ===========  =========================================================
   slack        setup -13.5 ps at SS in func and mbist (4 endpoints,
                ``u_rdreq_arb.g_slice[6].main_valid[0]`` into
                ``host_rdreq_len[3]``); hold -69.7 ps at SS, -56.6 ps at
                TT, -53.9 ps at FF on 354, 419 and 618 endpoints, slice
                5's read-request outputs into the arbiter's skid registers
   electrical   643 pins over the slew limit at SS (worst
                ``csr_column_addr[43]_reg/D`` 784 ps), 57 at TT, 45 at FF;
                no capacitance miss; every port meets a buffer
   clocks       21 of 24 items: clock slew 103.8 ps at TT against 60 ps on
                39 of 9,164 clock pins (``cpl_column_data[3564]_reg``);
                port skew 37.9 ps at SS against 55.6 ps
   ir           FAIL: VSS 1.902% against 1.9% (13.3 mV at the completion
                fan-out's clock buffer ``clkbuf_4_10`` on the die's west
                edge, at 5.67, 225.18 um); VDD 1.24%
   levels       the slice's run of section 3 is OPEN
   ===========  =========================================================

Power is 580.2 mW (506.7 mW of it in the slices as their own run gives
them). The IR miss is new (run 22: 1.59% on VSS at 573.9 mW); it is a
row of the pending list from this run.

6. The rows marked 'tool:'
==========================

Both rows were tried again on the top's one-round route, each check on
its own through the scratch configuration of section 5, under a memory
guard that stops the run above a set size (resident and swap of the
sign-off process and its children, sampled each minute).

- ``--only routing`` (two jobs) ended in 5,478 s and held at most 13 GB:
  34 of 38 items fail with 41,473 markers (14,596 end-of-line
  keep-outs, 14,458 shorts, 5,019 metal spacing, 3,847 cut spacing,
  3,186 end-of-line spacing, 346 cut shorts, 21 corner spacing; by
  layer M2 15,062, M4 11,888, M3 7,054, V4 2,421, M5 2,247), and the
  trace finds 10,129 shorts and no open net among 53,348 signal nets.
  In runs 20 and 21 the same check outgrew this machine's memory without
  a result. The row ``txs_top:routing`` therefore no longer begins with
  'tool:' and carries these figures.
- ``--only lvs`` (four jobs): see section 6.1.

6.1 LVS of the top
------------------

``--only lvs`` (four jobs, started at 23:20) wrote the layout export and
its routing trace folder and then grew at about 1 GB a minute: 27 GB
after 29 minutes, 36 GB after 34, 45 GB resident with 10 GB in swap
after 48, and 62 GB (44 GB resident, 17 GB in swap) after 49 minutes,
when the guard stopped it. It gave no result, as in run 21 (stopped at
36 GB after 16 minutes), so ``txs_top:lvs`` keeps its 'tool:' reason
with this run's figures. The routing check's trace, which did end,
stands in for connectivity (no open net, 10,129 shorts); the route's
shorts very likely weigh on the LVS trace too, which was not examined.

7. Own checks
=============

Run on the slice's final database (section 2) and the top's one-round
route (section 5): the hierarchical checks read the slice's sign-off
folder and the scratch sign-off folder of the top (``HIER_TOP_DIR`` and
``HIER_TOP_ODB`` set on the command line), and the top's scan shift
reads the scratch database.

.. table:: Own checks, run 24

   ===================  ======  =================================================
   Check                Result  Figures
   ===================  ======  =================================================
   scan-shift-slice     PASS    8 chains, 4,112 cycles, 164 s
   reset-x              PASS    slice and top RTL, and the slice's final netlist
                                (7 outputs known from core cycle 4 of reset)
   flat-timing          FAIL    18 items: setup -47.0 ps at SS in func inside
                                slice 2 (staging queue into bank 2's write data)
                                and -16.6 ps from the completion column into
                                slice 6's staging input; hold -79.4 ps at SS and
                                -60.8 ps at FF from the slices' read-request
                                outputs into the arbiter's skid registers; one
                                unconstrained endpoint in shift
                                (``column_rst_n[1]_reg/D``); 527 to 659 s a
                                session
   clock-figures        FAIL    26 items: slice pins 324.0 to 352.2 ps after the
                                port (300 ps), slice flops 254 to 427.6 ps after
                                their pin (270 ps; skew 173.2 ps against 80 ps),
                                slice memories 249 to 309 ps, spine flops 627.5
                                to 762.2 ps, latest flop 779.8 ps (595 ps), skew
                                201.7 ps across the hierarchy (100 ps)
   slvt-share           PASS    slice 4.09%, top 3.96%, chip 4.08% (35%)
   utilization          PASS    slice 56.59% (54% within 3 points); top 64.27%
   hier-ir              FAIL    VDD: top 1.049 to 1.106% at the slices plus the
                                slice's 1.410%, worst 2.516% at slice 3 (2.4%);
                                VSS: at most 1.794% (slice 0), passes
   scan-shift-top       PASS    9 chains with eight slices, 34,204 cycles, 788 s
                                (a first start stopped when the linker died with
                                a bus error while the LVS run of section 6.1
                                held the machine's memory; run again after it)
   ===================  ======  =================================================

The hierarchical drop fails on VDD because the slice's own VDD drop rose
from 1.14% (run 20) to 1.41%; the top's drop at each slice is about 1.1%
on VDD, as in run 22.

8. Pictures
===========

``flow/gds_image.py`` drew the routed slice from its final GDS
(``doc/images/txs_slice_gds.png``) and the routed top from the scratch
GDS of section 5 (``doc/images/txs_top_gds.png``, with ``build`` set to
the scratch folder). ``make ir-maps TOP_IR=build/signoff/txs_top_route/ir``
drew the four IR maps from the slice's sign-off folder and the top's
scratch sign-off folder. The placed pictures stay run 23's.

9. Not done in this run, and what comes next
============================================

- The top's ECO stage ended without a database (section 4), so the top
  has no final GDS from the flow, and its full ``signoff run`` on its
  own configuration was not made; sections 5 and 6 judge the route
  stage's database instead. Next: find every pin without an access
  point before the ECO stage's router starts (the router's pin access
  run on its own, then each such pin's net taken up), or keep the
  repairs away from the pins beside them.
- The ECO stage's router round raised the slice's count from 13,599 to
  16,968, and its repair left the slews alone. Next: ``repair_design``
  in the ECO stage before timing repair, and a router round that keeps
  the earlier rounds' result (the router ran the ECO's round as its
  iteration 0).
- The slice's setup miss (-45.4 ps) sits on the write data into the banks, driven by ``AO21x1``
  and ``NAND2x1`` cells, with 375 and 410 ps of slew.
- DRC of the top was not run on run 24's layout; its row keeps run 21's
  figures.
- The top's scan shift ran on the scratch database of section 5, so the
  ECO stage's hold buffers on the scan paths are not in it.
