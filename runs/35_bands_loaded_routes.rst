.. ---------------------------------------------------------------
.. 35_bands_loaded_routes.rst  register bands, port buffers, loaded routes
.. ---------------------------------------------------------------

=====================================================================
Run 35: Register Bands, Port Buffers and ECO Repair on Loaded Routes
=====================================================================

Run 35 lays the slice out again from synthesis after the causes of five
misses of run 33's layout were traced on run 34's copy of it. The RTL is
unchanged. The slice was built with the flow of commit 232e66c, its ECO
pass without electrical repair (``SLICE_ECO_ELECTRICAL=0``, the flow's
setting since commit a6ff291), and its GDS streamed from that first pass
(``SLICE_FINAL_FROM=8_eco``). Its rows
in ``runs.csv`` are 35a onwards, and short excerpts of its reports are in
``35_reports.txt``.

1. Causes found on run 34's layout
==================================

- ECO setup repair stopped at RSZ-0074 ("found route to 1 pins, expected
  24" on ``fanout_847_net``) in both passes. ``global_route
  -start_incremental`` on a database read from disk sets up the grid and
  the nets but loads the saved guides only when something asks whether
  routes exist, and ``repair_timing`` on a routed design never asks.
  Right after the command ``write_global_route_segments`` wrote an empty
  file, and after ``grt::have_routes`` it wrote 25.8 MB, in which
  ``fanout_847_net`` reaches all of its 25 pins. So every rebuffered
  tree held only the loads in its driver's gcell: the net renaming was
  not the cause, and the 21 RSZ-0075 warnings of the second pass
  ("makeBufferedNet failed") came from the same lack of routes. On run
  34's routed database with ``grt::have_routes`` added, setup repair went
  from -161.5 ps to +1.3 ps with the flow's settings and hold repair to
  +10.0 ps, with no RSZ-0074.
- Port skew (213.5 ps at SS against 55.6 ps): global placement put 177
  of ``g_input[2]``'s 256 completion registers east of the south-west bank
  and 78 west of it, under one clock gate. The tree's buffers stood on the
  bank's east edge, and global route took the leaf net round the bank
  (240 um routed for a 60.6 x 31.7 um box): the west registers read 522
  to 535 ps of clock at SS, the east ones 381 to 405 ps. The flow's own
  estimate after global route already read 591.6 ps there. Hold repair
  then put delay chains on those registers' inputs: 7,076 hold cells at
  global route, 2,868 of them added there, where run 33's global route
  added 2,933 cells. The write queues split the same way (``g_queue[1]``
  had 263 of its registers west of its bank, whose pins face the channel;
  ``g_queue[3]``'s west registers read 541.3 ps at global route).
- Unbuffered ports: the slice never had port buffers (only the top runs
  ``buffer_ports``). Of the 1,024 completion inputs, 1,005 met a hold
  cell first by chance; 19 completion inputs, three other inputs and 11
  outputs met logic directly, the 33 that sign-off lists.
- Write-data slew: ``improve_placement`` ran after repair with no bound
  on displacement, and its swaps moved 751 of the banks' write-data
  drivers more than 30 um from their pins (254 before it; mean distance
  68.1 um from 26.9 um). ``_078293_``, the NAND2 of the worst mbist path,
  went from 3.2 um to 95.5 um from its pin.
- Utilization: of the 5.6 points between global placement and the routed
  database, the clock tree's buffers take 2.1 (1,071 ``BUFx24`` and 786
  ``BUFx16f``) and hold cells most of the rest (4,208 after the tree and
  7,076 after global route in run 34).

2. What changed
===============

- ``flow/8_eco.tcl`` loads the saved routes (``grt::have_routes``) after
  ``global_route -start_incremental`` and stops if there are none (commit
  693e96a). Commit da88495 gave the slice's first ECO pass its
  electrical repair back, since the harm that had it left out (run 26)
  came from the same missing routes; commit a6ff291 leaves it out again
  after it stopped legalization in this run (section 6).
- ``flow/txs_slice.floorplan.tcl`` holds the completion input registers
  in a band 20 um deep over their pins and each bank's write queue in a
  band 6 um wide beside the bank's pins (regions and groups; commits
  a3493bc and 232e66c). ``scan_swap`` keeps a flop's group when it swaps
  it.
- ``flow/4_place.tcl`` buffers every slice port (``buffer_ports``, set by
  ``port_buffers_at_place`` in each level's configuration), bounds
  ``improve_placement`` to 5 sites and 2 rows, and legalizes again after
  it, since its swaps moved 36 band cells out of their bands (DPL-0008).
- ``flow/5_cts.tcl`` widens the memory tap's arrival window to 20 and
  40 ps when no tree level arrives within 10 ps of the aim (the context
  RAM found none on the new tree, FLW-0051; commit 0f53247).

3. Slice stages
===============

The following table compares the slice's stages with run 33's.

.. table:: Slice stages, run 35 against run 33

   ============  =======  ===========  ==========  ========  ==========
   Stage         Cells    Setup (ps)   Hold (ps)   Util (%)  Run 33
   ============  =======  ===========  ==========  ========  ==========
   place         65,520   +23.7        -3.6        53.7      52.8
   cts           71,370   +14.3        +5.4        57.0      56.5
   global route  71,624   +3.2         +3.3        57.0      57.1
   route         71,624   -36.7        -11.1       57.0      57.1
   ECO pass      71,963   -61.5        +1.8        57.1      57.1
   ============  =======  ===========  ==========  ========  ==========

The floorplan check reads 51.5% at global placement, as in run 33. The
placement's electrical repair inserted 2,461 buffers on 818 nets (860 on
355 in run 34's placement), most of them on the completion registers'
outputs, which now cross the west banks to the write queues, and
``buffer_ports`` 1,151 input and 371 output buffers. The tree's hold
repair inserted 1,572 buffers (about 4,200 in run 34). Global route
needed two repair rounds and 455 s (1,831 s in run 34), and 243 hold
buffers (980). Its overflow is 2 gcell edges.

The clock arrivals at SS on the global route's estimate, by group of
registers, show the bands' effect:

.. table:: Clock arrival after global route (ps, SS)

   =========================  ===================  ===================
   Registers                  Run 34 (max)         Run 35 (max)
   =========================  ===================  ===================
   ``g_input[2].word_q``      591.6                366.4
   ``g_input[3].word_q``      456.5                386.7
   ``g_queue[3].data_q``      541.3                392.3
   ``g_queue[2].data_q``      471.9                359.9
   All flops                  591.6 (mean 367.9)   419.4 (mean 350.9)
   =========================  ===================  ===================

The band of the completion registers is 20 um deep, and the registers
fill 16% of it. Global placement keeps other cells out of a band, and
the placed slice shows them pressed in a dense row against its north
edge. A band about 8 um deep would hold the registers at about 40%.

4. Probe: a smaller root buffer for the tree
============================================

The tree builder uses the root buffer at the head of every branch, 1,071
``BUFx24`` in all (468 um2). On the same placement, in a scratch build at
four threads, ``-root_buf BUFx12f_ASAP7_75t_SL`` gave the figures in the
following table. Commit 6f9b8d9 makes it the flow's setting; no layout
has been routed with it.

.. table:: Root buffer probe (same placement)

   ============================  ===========  ===========
   Figure                        BUFx24       BUFx12f
   ============================  ===========  ===========
   Cell area after tree (um2)    12,390.1     12,186.6
   Utilization after tree (%)    57.0         56.4
   Insertion after tree (ps)     360.1        343.2
   Flop skew after tree (ps)     91.7         101.5
   Global route setup (ps)       +3.2         +13.4
   Global route hold (ps)        +3.3         +5.0
   Utilization at global route   57.0         56.5
   ============================  ===========  ===========

5. Detailed route
================

Two rounds in 7,006 s at nine threads: 79,495 violations after the first
and 36,853 after the second, by the router's own count (run 33:
78,418 and 34,104; the flow's count from its report read 30,462). Setup reads
-36.7 ps and hold -11.1 ps on the route's extraction (run 33: -84.7 and
-104.1 ps). The violations moved with the crossing: the write data now
crosses the west bank column between the completion registers and the
queues, where it crossed between the queues and the bank pins before.
From the router's report (which lists at most 10,000 of each kind):

.. table:: Router violations after the route stage by region

   ==============================================  ==========  ==========
   Region                                          Run 34      Run 35
   ==============================================  ==========  ==========
   Builder channel (x 195 to 235 um)               13,544      8,602
   West bank column (x 160 to 195 um)              7,673       11,854
   Completion band (x 55 to 170 um, y below 25)    2,174       2,140
   Elsewhere                                       7,071       9,563
   ==============================================  ==========  ==========

6. ECO pass
===========

The first start of the ECO pass, with electrical repair, repaired 201
slew violations with 293 buffers, setup from -86.0 ps to +0.1 ps on the
route's SPEF with no RSZ-0074 (five RSZ-0075 warnings on single nets),
and hold from -1.6 ps to +10.0 ps with 333 buffers. It then stopped in
legalization with DPL-0036 on two of the slew repeaters (``wire7409``,
``wire7410``), which found no free site among the locked unchanged
cells. A second start that freed every cell when that happened
(commit 3d9367b, reverted in 4ced3a4) failed the same way. The pass
that the layout keeps ran without electrical repair: setup repair from
-86.0 ps to +0.1 ps with buffering, hold repair to +10.0 ps, 368 cells
new, resized or moved and 747 nets routed again in one router round.

Its router round ripped up every tile again and left 43,216 violations
by the router's own count (run 34's first pass: 40,284), and the
route's extraction then read setup -61.5 ps (TNS -1,715.9 ps) and hold
+1.8 ps (run 33's first pass: -136.9 and +8.9 ps). So the setup repair
now runs to its end, but the router round still takes back what it
gives, as it did before. The GDS was streamed from this pass; the second
pass did not run.

7. Sign-off
===========

The RTL-side checks ran on the current sources in their own ``--out``
at four jobs (``--only lock,design,bench,coverage,mutants,faults,goals``)
and passed: coverage 100% of lines and 99.74% of branches, mutants 30 of
30 and 18 of 20 with the two survivors listed in the README, the planted
fault ``ring_base_low_bit`` caught, 1,000 words and 333 packets a
kilocycle. The layout checks of run 35 had not run when this record was
written: the ECO pass's router round ended too late for a sign-off
within the run. Until they run, the slice's sign-off figures are run
34's, on run 33's layout.

8. Top on the new slice
=======================

The top was placed on run 35's globally routed slice (flow of commit
232e66c): after its tree it read +22.2 ps of setup and -25.7 ps of hold
at 65.1% utilization. Its global route stopped in the third repair
round, during setup repair, with GRT-0228 ("Horizontal edge usage
exceeds the maximum allowed. (271, 329) usage=65535 limit=3300"), after
rounds at -46.3 / -2.3 ps and -34.8 / +5.0 ps. A usage of 65535 is a
count that has gone below zero. Not investigated further in this run.

9. Why the slice's router does not converge
===========================================

A study of run 34's routed database (its route stage's report and a
global route rerun with the segments written out; no detailed route)
ranks the causes as follows. Half of the violations sit in 6% of the
free area: the 12 um strip above the south-west bank (10.3 violations
per um2) and the channel at y 25 to 60 um (8.6 per um2), against about
0.5 per um2 elsewhere, at the same cell and pin density. Across the
channel at y 48.5 um, 723 M3 and 544 M5 wires fill 92% and 93% of the
free tracks, and about 1,450 wires cross x 185 um in the west bank gap.
Per 10 um bin, violations rise from 10 to 27 per 100 um2 where the
highest M3 to M6 usage is under 50% to 296 to 882 above 85%, and the 23
bins at 85% or more hold 48% of them, while the core-wide usage is 27%
and global route overflows no edge. Pin access on M2 and M3 (wide
AND/OR gates and the scan flop, whose M2 pins global route does not
count), the power via stacks from the M2 rails to the M5 straps (the
pair at x 202 um in front of the west banks' pins alone holds 1,143),
and the clock nets held to M4 to M6 with their spacing rule come next,
overlapping the first.

On run 34's placement, placed again with ``-routability_driven`` at
the same density, the strip above the south-west bank fell from 57% to
36% cell density, the channel crossing from 1,267 to 1,053 wires (M5
from 93% to 70%) and the bins at 85% usage or more from 23 to 8, with
no overflow; holding back 30% of M2 and 15% of M3 at global route then
still gave none. These are global-route figures, not routed results.

The route and ECO stages count violations from the router's report,
which lists at most 10,000 of each kind, so their count can be lower
than the router's own (34,104 against 30,462 in run 34). The figures of
this record are the router's own (DRT-0199).

10. What is left
================

- Routing: the slice's router still ends with tens of thousands of
  violations after its rounds, now most over and beside the west bank
  column, so the spacing faults of the GDS remain. Routability-driven
  placement, held-back M2 and M3 tracks outside the channel, and
  placing the banks' read-mux first stages in the channel are the mends
  that section 9 supports; none has been routed.
- The completion band is deeper than its registers need (16% filled),
  and the cells that global placement keeps out pile against its edge.
- The flow's ``BUFx12f`` root buffer has not been routed.
- The top on the new slice: its global route's GRT-0228, then its ECO
  passes, GDS and sign-off, and the checks across the hierarchy.
