.. ---------------------------------------------------------------
.. 23_two_rounds_eco.rst  larger slice, two router rounds, ECO stage
.. ---------------------------------------------------------------

===========================================================
Run 23: Larger Slice, Two Router Rounds and an ECO Stage
===========================================================

Short excerpts of the runs' reports are kept beside this record as
``23_reports.txt``. Both levels were built from a clean folder with
``make``, on the sources of the commits named in each section.

1. Changes
==========

Each change comes from a result of runs 20 to 22:

- The slice's outline is 4% larger (265.194 x 133.38 um). Run 20's slice
  was routed at 58.8% against the 54% within 3 points that its
  utilization limit allows; this one is placed at 52.9% and globally
  routed at 56.5%. The floorplan check passes on it (51.5% at global
  placement, bank gap 37.6 um).
- Global route repairs timing in up to three rounds, each on the
  estimate that the previous round's incremental route leaves, and stops
  once setup is within 10 ps and hold met. In run 20 a single repair
  left the slice at -15.0 ps and -17.5 ps of hold.
- The detailed router runs two rounds at both levels (``DROUTE_END_ITER``
  = 1) where runs 19 to 22 stopped after one.
- A new stage, ``8_eco``, times the routed database with the route
  stage's SPEF and, where setup is short or hold is within 10 ps
  (``eco_hold_margin``), repairs hold and then setup, legalizes the new
  and resized cells with every other cell locked, takes up the wires of
  each net on a changed cell and routes them again (one router round by
  default). The GDS is streamed from this stage.
- The top is built on views of the globally routed slice, so that it
  can be placed and routed while the slice is in detailed route; the
  top's ECO stage and sign-off read views of the slice's ECO database
  (``views_final``), written one corner a session.
- The top's tree splits clock leaves longer than 60 um into groups of at
  most 40 um, each behind a buffer, from run 22's clock slew of 171 ps at
  TT on 35 completion-column flops.
- The top's flow SDC takes 30 ps more of input hold on the egress ready
  inputs (run 22: hold -33.5 ps at FF at ``egress0_tready``).
- The bump and feed point lists were written again by their generators
  from the grids of the larger slice (522 VDD and 522 VSS bump points;
  288 VDD and 325 VSS feed points on the slice).

Three faults found in this run were fixed in it (section 3 and 4):

- The top's tree stage reads the slice's tree report, which had no rule
  of its own, so a clean ``make`` of the top stopped before its tree.
- The ECO stage extracted the routed database again for its timing,
  which drops the router's patches from the database that it then
  writes; it now reads the route stage's SPEF.
- The tree builder cloned a tap buffer and a clock gate of the top
  (section 3).

2. Slice stages
===============

.. table:: Slice stage figures (slow corner; flow's own reports)

   =============  =========  =========  ========  =======  ===========  ======
   Stage          Setup WNS  Setup TNS  Hold WNS  Cells    Area um2     Util
   =============  =========  =========  ========  =======  ===========  ======
   place          +42.5      0          -10.0     57,997   10,175.8     52.9%
   tree           +3.7       0          +7.9      64,106   11,394.8     56.4%
   global route   -4.6       -4.6       +5.2      64,486   11,423.0     56.5%
   =============  =========  =========  ========  =======  ===========  ======

The tree's insertion is 365.9 ps to the mean flop against the slice's
270 ps share, and its flop skew 109.3 ps against 80 ps (run 20: 352.0
and 86.9 ps). Global route ended with no overflow after two repair
rounds: the first left setup at -818.6 ps and hold at -51.7 ps on the
next incremental route's estimate, the second -4.6 ps and +5.2 ps.

An earlier attempt at this run, on the same sources but cut off with its
machine before its route ended (its logs were lost with it), probed the
global router's layer adjustments on this floorplan. The overflow before
rip-up was 3,477 gcell edges with no adjustment, 5,009 with 10% held
back on M2 to M5 and 3,581 with 15% on M2 alone; 15% on M2 to M5 did not
clear its overflow in 50 rounds, all of it over the south-west bank
(whose write data cross the west banks, where M6 is the only layer over
the banks); and 15% on M2 alone cleared it but left setup at -1,176.8 ps
after the repair. A region adjustment of 0.0 gave the router negative
resources (-1,635%). The slice therefore gives global route every track.

3. Top stages
=============

Its first tree (commit 8114a03) showed a fault of the tree builder: it
cloned spine tap 10 and the completion-column clock gate
``u_cpl_fanout.g_stage[4].g_group[3]`` behind it, and the cloned gate
drove 42 flops with no tree under it. At global route its output net
carried 60.8 fF with 768.6 ps of slew at SS, and the flops behind it
(``cpl_column_data[3564]_reg`` the latest) were clocked at 1,036 ps
against 660 ps for the rest of the spine; the cloned tap, beside the
original, escaped the tap trims. Run 22's 171 ps clock slew on the
completion columns was very likely the same fault, which its leaf split
hid. The tree stage now merges each cloned tap buffer back into its
original and splits any clock net that drives more than 32 flops into
groups of at most 30 (the builder's cluster size), each behind a
``BUFx12f`` buffer (commit c4f1ebb). The first tree's route was stopped
and the top was built again from its tree.

.. table:: Top stage figures (slow corner; flow's own reports)

   ====================  =========  =========  ========  =======  ======  ========
   Stage                 Setup WNS  Setup TNS  Hold WNS  Cells    Util    Overflow
   ====================  =========  =========  ========  =======  ======  ========
   place                 -10.1      -11.8      -9.8      39,575   63.9%
   tree, cloned gate     +18.0      0          -27.5     50,005   64.3%
   global route, same    +11.0      0          +4.6      50,118   64.3%   3
   tree                  +18.4      0          -27.9     49,937   64.3%
   global route          +11.0      0          +2.2      50,101   64.3%   9
   ====================  =========  =========  ========  =======  ======  ========

With the clones merged, tap 10 carries 474 flops at 647.4 to 749.2 ps
and the spine's flops lie at 659.1 to 778.3 ps after the tree (first
tree: up to 975.8 ps), with the slice pins at 375.0 to 377.7 ps and the
latest slice flop at 743.6 ps (flow's placement estimate). At global
route the latest spine flop is clocked 827.5 ps after ``clk_core``.

4. Slice route
==============

The slice's detailed route ran two rounds at nine threads (commit
8114a03), beside the top's stages:

.. table:: Slice detailed route, run 23

   ==========================  ==============================
   Step                        Result
   ==========================  ==============================
   pin access                  11 min
   round 1                     52,213 violations in 92 min
   round 2                     13,599 violations in 122 min
   peak memory                 31.9 GB
   flow's timing after fill    setup +3.1 ps, hold -39.1 ps
   ==========================  ==============================

Run 20's slice, one router round on the smaller outline, ended with
47,598. The second round takes the count to 13,599: 5,511 end-of-line
keep-outs (Lef58EolKeepOut), 2,675 shorts, 2,614 metal spacing, 1,320
end-of-line spacing, 795 rechecks, 563 cut spacing, 120 cut shorts and
one corner spacing; by layer, 5,141 on M3, 4,881 on M2, 2,236 on M4, 590
on M5, 50 on M6 and 18 on M1, with 683 on the cut layers. The rounds ran
slower than run 20's (46 minutes for round 1 at eight threads) with the
top's stages and route beside them on the same 15 cores.

The route stage's SPEF read back with over 1,000 STA-1652 warnings
('pin fanout_1206:6 not found'): nets that share their name with an
instance (``fanout_N``, from the repair's fanout buffers) lose part of
their parasitics in the flow's own timing, which therefore differs from sign-off's. The
GDS stage renames such nets before it writes the final database, so
sign-off's extraction is not affected. The route stage does not rename
them yet; the fix belongs ahead of its extraction and reroutes the slice,
so it waits for the next routed pass.

5. Slice ECO stage, first run
=============================

The first ``make slice-eco`` stopped at once: the stage looked for the
route stage's SPEF under the database's name (``7_final.spef``) where the
route stage writes ``7_route.spef``. With that fixed it read the route
SPEF (with the same STA-1652 warnings), found setup +3.1 ps and hold
-39.1 ps on 309 endpoints at FF in the flow's view, repaired hold with
its 10 ps margin and found no setup miss, and legalized 301 new or changed cells
with every other cell locked (all 301 placed by the legalizer's diamond
search). It took up the wires of 602 nets and started its router round,
which had reached 10% with no violation after about 8 minutes when it was
stopped for want of time in the session. ``8_eco.odb``, the slice's GDS
from it and ``views_final`` were therefore not made in this run.

Sign-off (section 6) sees hold met at every corner on the routed
database before this repair, so the flow's hold view at FF and sign-off's
disagree by at least 39 ps here. The lost parasitics of section 4 are
one candidate cause; it was not examined further.

6. Sign-off checks on the routed slice
======================================

For a first reading of the two-round route, the routed database
(``7_final.odb``, before the ECO stage) was streamed to GDS by the
project's GDS script into a scratch folder, and ``signoff run`` was given
a copy of ``signoff/txs_slice.toml`` whose ``[files]`` name that database
and GDS, with ``--only placement,routing,slack,clocks,electrical`` (four
jobs, its own ``--out``). The copy's name is not the slice's, so its
misses read FAIL rather than OPEN against the pending list.

.. table:: Sign-off checks on run 23's routed slice (before the ECO stage)

   ===========  ======  =========================================================
   Check        Result  Figures
   ===========  ======  =========================================================
   placement    PASS    4 of 4 items
   slack        FAIL    61 of 63 items: setup -31.2 ps at SS in func
                        (``u_staging.queue_valid[3]_reg`` into bank 3's write
                        data, 27 endpoints) and -88.8 ps in mbist
                        (``bist_data_reg`` into bank 1's write data, 40
                        endpoints); hold met in every mode at every corner
   electrical   FAIL    0 of 19 items: 947 pins over the slew limit at SS
                        (worst ``hold4817/A`` 1.072 ns against 0.32 ns), 364 at
                        TT, 255 at FF; 5 pins over capacitance (55.16 fF
                        against 46.08 fF on ``u_staging.g_input[3].word_q[229]``)
   routing      FAIL    3 of 34 items (section 6.1)
   clocks       --      had not ended after 30 minutes, when the run was stopped
   ===========  ======  =========================================================

Run 20's slice after one round gave setup -25.9 ps, hold -15.7 ps and
665 pins over the slew limit.

6.1 Routing
-----------

Sign-off's own run of the router's checker found 12,281 markers (the
router's last round reported 13,599; run 20's one-round slice gave
36,435), all of them in the rule items:

.. table:: Routing markers on run 23's routed slice (sign-off's checker)

   =======================  =======  ==============================================
   Rule                     Markers  By layer
   =======================  =======  ==============================================
   Lef58EolKeepOut          5,511    M2 2,583, M3 1,396, M4 1,223, M5 279, M6 30
   Short                    2,635    M3 1,051, M2 982, M4 427, M5 163, M6 12
   Metal spacing            2,129    M3 1,599, M2 248, M4 212, M5 51, M1 15, M6 4
   Lef58SpacingEndOfLine    1,320    M2 607, M3 426, M4 225, M5 58, M6 4
   Lef58CutSpacingTable     563      V3 337, V4 201, V5 25
   Cut short                120      V2 91, V3 14, V4 10, V5 5
   Corner spacing           3        M3 2, M4 1
   =======================  =======  ==============================================

The log lists the first twelve failing items and leaves the rest,
among them the trace's opens and shorts, to ``report.json``, which the
run writes only at its end; see section 6.2.

The sign-off process itself held about 3 GB during the run, and the
router's checker up to 10 GB a tile at four threads; the whole run stayed
under 15 GB (sampled each minute).

6.2 Not read
------------

The clocks check (its timing audits at SS in func and shift) had not
ended after more than 30 minutes, and the run was stopped for want of
time in the session, so ``report.json`` was not written: the clocks
items and the routing items that the log leaves to ``report.json``
(among them the trace's opens and shorts) were not read. DRC, LVS,
power, IR and the function and logic checks were not run on this
layout.

7. Top route and the sign-off rows marked 'tool:'
=================================================

The top's detailed route (two rounds, six threads) was started on the
first tree and stopped when that tree's fault was found (section 3).
On the new tree it ran again, beside the slice's second round, and had
passed 40% of its first round (23,937 violations at that point) after
36 minutes, a pace at which its two rounds would not have ended within
the session, so it was stopped. A one-round route in a scratch folder,
meant to give a top GDS for a new attempt at sign-off's routing and LVS
trace (rows ``txs_top:routing`` and ``txs_top:lvs``, on sign-off 1.6d),
first stopped at once for want of the global-route report in its folder,
and its second start had reached 30% of its round after 38 minutes when
it too was stopped for want of time. So no top GDS was made in this run,
and the two 'tool:' rows were not tried again: they keep run 21's
figures.

The slice's own trace (section 6) ran on sign-off 1.6d in under 15 GB
for the whole run at four jobs; the top's trace held 103 GB after 63
minutes in run 21, on version 1.6d as well.

7.1 Pictures
------------

``make images`` drew the placed slice and top of this run
(``doc/images/txs_slice_place.png``, ``txs_top_place.png``), and
``flow/gds_image.py`` the routed slice from the scratch GDS of section 6
(``doc/images/txs_slice_gds.png``). The top's picture stays run 22's.

8. Not done in this run
=======================

- The ECO stage's router round, the slice's GDS and views from it
  (``views_final``), and so a full ``signoff run`` of the slice on its
  final database.
- The top's detailed route, ECO stage, GDS and sign-off.
- The own checks (scan shift, flat timing, clock figures, SLVT share,
  utilization, hierarchical IR) on run 23's databases; their figures stay
  those of runs 20 to 22.
