.. ---------------------------------------------------------------
.. 25_top_eco_signoff.rst  the top's ECO stage, GDS and sign-off
.. ---------------------------------------------------------------

=============================================================
Run 25: The Top's ECO Stage, GDS and Sign-off
=============================================================

Short excerpts of the runs' reports are kept beside this record as
``25_reports.txt``, and its rows in ``runs.csv`` are 25a to 25f (the
stopped DRC run and the slice's LVS probe among them). Run 25 starts from run 24's build folder: the slice
through its ECO stage, GDS and final views (run 24, sources of commit
6f88fb3), and the top routed for one round (run 24, commit 94cc5f5).
The top's stages below ran on the sources of commit 832615b.

1. Why the top's ECO stage stopped in run 24
=============================================

Run 24's top ECO stage stopped three times with DRT-1231 ('Pin ... does
not have access point'), each time on another pin. Probes on run 24's
top, in scratch OpenROAD sessions that are not kept in the repository:
the project's ECO script, cut off before its router, wrote out its
database after the repairs and legalization (the same repairs as in run
24); sessions on that database counted access points and looked at the
three named pins.

- In that database, the only signal pins without a preferred access
  point were the 4,222 pins of the 2,111 new hold buffers (no access
  point is computed for a cell before the router's pin access). After
  ``pin_access`` (the router's pin access on its own, six threads, seven
  minutes) no signal pin was without one, the three named pins included.
- The three pins were on nets that still had their wires (none of them
  was among the nets that the stage took up), and the nearest new or
  resized cell lay 54 nm, 7.6 um and 28 um away.

So the router's stop came in its workers, on nets whose old wires it
ripped up, and not from pin access; the router's source was not read,
and why those workers find no access point was not examined further.
Taking up each named net and starting again (run 24) moved the stop to
the next such pin, 10 to 20 minutes into each start.

2. Changes (commit 832615b)
===========================

- ``ECO_REROUTE=all`` (the top's setting, ``TOP_ECO_REROUTE`` in
  ``mk/route.mk``) takes up the wires of every signal net after the
  repairs, and the router routes them again from their guides, one round
  as in the route stage. The top's route stage itself runs one round
  from no wires, so this costs its ECO stage no more than a round from
  the routed database, which the router also runs over the whole die.
  The slice keeps ``touched`` (only the nets on new, resized or moved
  cells), since its route has two rounds.
- The ECO stage runs ``repair_design`` (slew and capacitance) before
  setup and hold repair, inside the same incremental global route.
- The top's ECO stage runs at twelve threads (``TOP_ECO_THREADS``), since
  nothing runs beside it.

3. Top ECO stage
================

The stage ran through ``flow/stage.sh`` with the command and input list
that ``make -n top-eco`` gives, as in run 24: ``make`` would first run
the slice's ECO stage again, whose script has changed since run 24 built
it. The slice's views and GDS that the top reads are therefore run 24's.

.. table:: Top ECO stage, run 25 (flow's timing at SS and FF)

   ==============================  ====================================
   Step                            Result
   ==============================  ====================================
   before                          setup -13.5 ps, hold -69.7 ps (862
                                   nets renamed, as in run 24)
   electrical repair               365 slew violations found; 347
                                   buffers on 319 nets, 47 resized;
                                   setup -6.0 ps
   setup repair                    +4.4 ps (1 cell, a Vt swap)
   hold repair (10 ps margin)      1,079 endpoints, 2,575 hold buffers,
                                   hold +10.0 ps
   legalized                       2,970 cells new or resized, none of
                                   the others moved
   router round (all 56,270        50.8 min at twelve threads, peak
   signal nets from their guides)  23.2 GB; 51,037 violations in the
                                   log at the end of the round, 41,069
                                   in the router's report (route stage:
                                   51,239 and 41,347)
   after (the ECO's own SPEF)      setup -17.2 ps (TNS -35.5 ps), hold
                                   -2.9 ps
   whole stage                     3,852 s
   ==============================  ====================================

No DRT-1231 came up. ``make -n top-gds``'s GDS stage then took 75 s.

4. Top sign-off
===============

``signoff run signoff/txs_top.toml`` on the top's own configuration
(final database, GDS and synthesis netlist of the flow; six jobs) ran
every check but lvs (``--only`` with the other 32 names; ``record`` was left out
too), under a memory guard at 60 GB that it never neared
(27 GB of resident and swap at most, sampled each minute). It was started at 03:07 and stopped by hand at
06:06 before its DRC ended (see the table), so it wrote no verdict line and no
``report.json``; the figures below are its log's check lines and, for
routing, the check's own list of markers. Section 5 gives lvs.

.. table:: Checks of the top, run 25 (final database after the ECO stage)

   ===========  =========================================================
   Check        Result
   ===========  =========================================================
   pass         lock, size, structure, design, equiv, crossings, bench,
                placement, rtl, coverage, gatesim, grid, power, macros,
                parasitics, corners, mutants, exceptions, constrained,
                sdc (20 checks); antenna, frozen and rebuilt N/A
   slack        OPEN, 49 of 54 items: setup -17.2 ps at SS in func and
                mbist (3 of 27,619 endpoints, -35.5 ps in all,
                ``u_rdreq_arb.g_slice[6].main_valid[0]_reg`` into
                ``host_rdreq_addr[35]_reg``); hold -2.9 ps at FF in func,
                shift and mbist on one endpoint, the scan path from
                ``cpl_column_data[2666]_reg`` into
                ``cpl_column_data[2533]_reg/SI``; hold met at SS and TT
                (run 24: -13.5 ps and -69.7 ps on 354 to 618 endpoints)
   electrical   OPEN, 10 of 19 items: 157 pins over the slew limit at SS
                (worst ``wire18291/A`` 404 ps against 320 ps), 19 at TT,
                14 at FF (run 24: 643, 57, 45); no capacitance miss, and
                every port meets a buffer
   clocks       OPEN, 21 of 24 items: clock slew 104.7 ps at TT against
                60 ps on 40 of 9,164 clock pins
                (``cpl_column_data[3564]_reg/CLK``); port skew passes
   ir           OPEN, 1 of 2 items: VSS 1.918% against 1.9% (13.4 mV at
                the completion fan-out's clock buffer
                ``clkbuf_4_10__f_u_cpl_fanout.g_stage[0].g_group[7].group_clk``
                on the die's west edge, at 5.67, 225.18 um; run 24:
                1.902% at the same buffer); VDD 1.24%
   routing      OPEN, 4 of 41 items pass, in 7,304 s beside the other
                checks: 41,468 markers in the check's violations list
                (14,607 end-of-line keep-outs, 14,557 shorts, 4,991 metal
                spacing, 3,775 cut spacing, 3,157 end-of-line spacing,
                359 cut shorts, 22 corner spacing; M2 14,619, M4 12,134,
                M3 6,926); run 24's one-round route: 41,473
   drc          not ended: about 530 of the 941 windows that it
                samples were checked after 2.4 hours (two to six windows at a
                time beside the routing check) when the run was stopped
                for this record's commit; no figure
   others       levels, goals and faults not judged: they come after drc
   ===========  =========================================================

The top's own cells draw 73.7 mW in the power check's instance list,
and each slice counts with the 63.33 mW of its own run (run 24). The IR
map of VSS (``doc/images/txs_top_ir_VSS.png``) shows the drop gathered
along the die's west edge in front of the spine, where the nearest VSS
bump column lies at x = 46.9 um (the VSS array is offset by 25 um from
the VDD array, whose first column is at x = 21.9 um); the worst point
is the completion fan-out's clock buffer named above, at x = 5.67 um.

The setup miss is on the read-request arbiter's path from slice 6's main
register into the host read address, as in run 24; the ECO's repair had
met it (+4.4 ps) on the global route's estimate, and the fresh round's
wiring took 21.6 ps of it back. The one hold miss is a scan shift path
between two completion-column flops at FF.

5. LVS of the top
=================

LVS of the top was not run again in run 25. In run 24 it grew at about
1 GB a minute to 62 GB in 49 minutes, run on its own, and was stopped by
a memory guard; the sign-off run of section 4 held the machine through
this run (three hours, until it was stopped during its DRC), and an
LVS run beside it would have had to share the same 48 GB. A probe
of its memory on the slice (``--only lvs`` of ``signoff/txs_slice.toml``
on run 24's final GDS, one job) ended in 3 minutes 48 seconds at 4.5 GB
peak; the top holds eight such slices and its own 53,000 cells, and its
run had passed 62 GB without a result, so its growth is not in
proportion to the slice's (the route's 14,557 shorts are one candidate,
not examined). ``txs_top:lvs`` keeps its 'tool:' reason; sign-off's
routing check stands in for connectivity, as in run 24.

6. Own checks
=============

Run on the top's final database (section 3) and the slice's final
database of run 24, with the hierarchical checks reading the two levels'
sign-off folders (the top's from section 4, the slice's from run 24).

.. table:: Own checks, run 25

   ===================  ======  =================================================
   Check                Result  Figures
   ===================  ======  =================================================
   scan-shift-top       PASS    9 chains with eight slices, 34,204 cycles, 905 s,
                                on the final top with the ECO stage's hold
                                buffers
   reset-x              PASS    slice and top RTL, and the final netlists of the
                                slice (30 s, 7 outputs) and the top (281 s, 14
                                outputs), each output known from core cycle 4
                                of reset
   flat-timing          FAIL    16 items: setup -47.0 ps at SS in func inside
                                slice 6 (staging queue into bank 2's write data,
                                TNS -791.3 ps) and -17.2 ps in mbist; hold -2.3 ps
                                at SS (slice 2's ``rdreq_addr[29]`` into the
                                arbiter's skid register) and -11.2 ps at FF
                                (slice 5's ``u_intake.csr_pop_seen`` into
                                ``u_cfg_decoder.credit_pipe[13]``; TNS -279.1
                                ps); one unconstrained endpoint in shift
                                (``column_rst_n[1]_reg/D``); 685 to 828 s a
                                session
   clock-figures        FAIL    26 items: slice pins 324.2 to 352.9 ps after the
                                port (300 ps), slice flops 254.0 to 427.6 ps after
                                their pin (270 ps; skew 173.3 ps against 80 ps),
                                slice memories 249.1 to 308.8 ps, spine flops
                                627.9 to 758.9 ps, latest flop 780.5 ps (595 ps),
                                skew 202.2 ps across the hierarchy (100 ps)
   slvt-share           PASS    slice 4.09%, top 3.92%, chip 4.07% (35%)
   utilization          PASS    slice 56.59% (54% within 3 points)
   hier-ir              FAIL    VDD: top 1.049 to 1.106% at the slices plus the
                                slice's 1.410%, worst 2.516% at slice 3 (2.4%);
                                VSS: at most 1.794% (slice 0), passes
   ===================  ======  =================================================

Against run 24 the ECO stage took the flat hold miss from -79.4 ps (SS)
and -60.8 ps (FF) to -2.3 and -11.2 ps; the setup miss inside the slice
is the slice's own (its sign-off reads -45.4 ps, and flat timing reads a
slice 1.6 ps worse in the top). The clock figures and the hierarchical
drop did not move, since neither the tree nor the grid changed.

7. A preview of the new ECO script on the slice
===============================================

The slice's ECO stage was not run again in run 25 (its views and GDS
feed the top's stages above). To see what the new script would do, its
part before the router ran on run 24's routed slice in a scratch folder
(three threads): the electrical repair found 655 slew violations and
put 1,094 buffers on 655 nets (49 resized), which took setup from -88.8
ps to -61.5 ps; setup repair then ended at -29.9 ps (no RSZ-0074 this
time) and hold repair at +10.0 ps, with 1,469 cells new or resized and
2,476 nets to route again. In run 24 the same stage reached +1.0 ps of
setup before its router round. So the slice's next ECO stage would
start its round about 30 ps short on the estimate; nothing of this
preview is in the slice's database.

8. Pictures
===========

``make gds-images``'s top half (``flow/gds_image.py``) drew the routed
top from its final GDS (``doc/images/txs_top_gds.png``). ``make ir-maps``
drew the top's two IR maps from this run's sign-off folder (the slice's two maps are
run 24's, drawn again from the same folder). The slice's picture and the
placed pictures were not drawn again.

9. Not done in this run, and what comes next
============================================

- The top's DRC did not end (section 4): with six jobs shared with the
  routing check each job took about a minute a window. Next: run it on its
  own with more jobs, as in run 21 (902 windows in 90 minutes). A run of
  ``--only drc`` on its own (twelve jobs) was started after the main run
  was stopped and was stopped in turn after 22 minutes, still cutting
  its windows, since it could not end within this run.
- The top's LVS was not run (section 5).
- The slice's ECO stage, GDS and views were not rebuilt with the new
  script (section 7); a ``make`` rebuilds them and then the top's ECO
  and GDS stages.
- The top's setup (-17.2 ps) and hold (-2.9 ps) misses are small and
  few; a second repair on the routed database that keeps the round's
  wires (the slice's ``touched`` mode) would reach them, but that mode
  is the one that stopped with DRT-1231 on the top in run 24.
- The VSS drop along the die's west edge (1.918%) comes from cells
  within 41 um of the edge and west of the first VSS bump column: the
  spine's west end (host interface and completion fan-out clock
  buffers) needs either its high-current cells moved inward or a
  stronger M8 and M9 mesh at the edge. Neither was tried.
- The router's first round leaves about 41,000 violations at the top,
  whether it starts from no wires (route stage) or from the ECO's
  guides; a second round (``TOP_DROUTE_END_ITER`` = 1 and
  ``TOP_ECO_DROUTE_END_ITER`` = 1) is the next step, at about 50
  minutes a round at twelve threads.
