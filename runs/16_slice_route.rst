.. ---------------------------------------------------------------
.. 16_slice_route.rst  first detailed route of the slice
.. ---------------------------------------------------------------

=====================================
Run 16: First Detailed Route of Slice
=====================================

1. Result
=========

The slice's detailed route (``flow/7_route.tcl``, eight threads) ran on
the global route of run 14. The first round took 45 minutes and 26 GB and
left 52,187 violations. A run with all 64 rounds would not have ended in
the time left, so it was stopped in its second round and started again
with ``SLICE_DROUTE_END_ITER=2``. The repeat gave the same first round
(43 minutes). Its second round took 64 minutes and left 14,442
violations. The router then began a third round, which showed that the
setting counts rounds from zero, and the run was stopped there. The stage
wrote no database, so there is no routed slice and no GDS.

The violations after the first round are shown below.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   1108      0    610      0     89      0
   EOL                  0   2397      0   1161      0    571      0    101      0      5
   Metal Spacing       37   1379      0   4066      0   1153      0    576      0     30
   Recheck             18   4148      0   3184      0   1117      0    199      0     11
   Short                0   5653    377   3474     73   1254     60    389     17     65
   eolKeepOut           0  11430      0   3849      0   2804      0    732      0     48

The violations after the second round are shown below.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    412      0    228      0     25      0
   EOL                  0    621      0    459      0    219      0     67      0      1
   Metal Spacing       23    358      0   2189      0    424      0    173      0      8
   Recheck              8    389      0    300      0     39      0      2      0      0
   Short                0    912     87   1132     17    446     11    142      2      8
   eolKeepOut           0   2712      0   1453      0   1211      0    358      0      6

The count fell by 72% in the second round, so the router converges, but at
about an hour a round on eight threads a full route would take several
hours.

2. Cause
========

Most violations are end-of-line keep-outs and shorts on M2 and M3, where
the cells' pins are reached. Global route was given every track (run 14),
so it no longer leaves room for pin access, and the placement packs the
logic at 62% density into the middle of the slice (see the placement
picture), with the densest patch in the gap between the west banks. Cell
padding of one or two sites at placement and a global route that holds
back part of M2 and M3 are the first candidates for the next run.

3. Not checked
==============

No routed database exists, so no sign-off run was made. The slice's
routed timing, IR drop, DRC and LVS are not known, and the GDS stage
(``flow/8_gds.tcl``) has not run on a real design.
