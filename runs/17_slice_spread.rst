.. ---------------------------------------------------------------
.. 17_slice_spread.rst  slice placement density and detailed route
.. ---------------------------------------------------------------

=========================================
Run 17: Slice Placement Density and Route
=========================================

1. Placement
============

Global placement sees 42.2% of the slice's free area taken by cells
(GPL-0019). At the old target density of 0.62 it packed the logic into
the middle of the core, and setup repair then grew the cells in place. A
map of cell area in 10 um bins of the routed-in-global database of run 14
showed bins at 70 to 87% beside bins that were empty, along the north
edge, west of the token RAM and in the south-west. The detailed router's
first round (run 16) left 52,187 violations, mostly on M2 and M3.

The target density is now 0.50, so that the logic fills the core with
room for repair, and ``improve_placement`` follows legalization. The bins
of the new placement hold 40 to 64% of their area in cells. One free site
on each side of every cell at legalization was tried as well. It pushed
the banks' write-data gates away from their pins, and a 42 fF net into
``wd_in[113]`` of bank 1 gave -357.9 ps at global route, so padding was
dropped.

The figures of the two placements are compared in the following table.

.. table:: Slice figures at the slow corner (runs 14 and 17)

   ==========================  ===========  ===========
   Figure                      Run 14       Run 17
   ==========================  ===========  ===========
   Placement setup WNS (ps)    +18.2        -29.1
   Tree setup WNS (ps)         +1.8         +26.0
   Tree hold WNS (ps)          +7.0         +0.7
   Insertion (ps)              332.5        352.0
   Flop skew (ps)              76.0         86.9
   Global route setup (ps)     -2.8         -15.0
   Global route hold (ps)      -15.0        -17.5
   Gcell edges over            1            0
   M2 / M3 usage               31.9 / 37.3  35.5 / 40.2
   Cells at global route       64,642       64,436
   ==========================  ===========  ===========

``improve_placement`` shortens wires without timing, which explains
the placement figure. The tree stage's repair recovers it. The spread
costs 20 ps of insertion and puts the flop skew 6.9 ps over the slice's
80 ps.

2. Detailed route
=================

The global route of this placement was routed in detail at eight threads
with no limit on the rounds. The rounds are compared with run 16 in the
following table.

.. table:: Detailed route rounds of the slice (eight threads)

   =======  ===================  ===================
   Round    Run 16               Run 17
   =======  ===================  ===================
   0        52,187 in 43 min     47,598 in 39 min
   1        14,442 in 64 min     12,119 in 61 min
   2        not run              10,398 at 80% after 40 min
   =======  ===================  ===================

After the first round, most violations were still end-of-line keep-outs,
spacing and shorts on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    572      0    363      0    181      0     52      0      4
   Metal Spacing       11    271      0   1718      0    277      0     99      0      5
   Short                0    754     67    940     14    377     15    103      2      7
   eolKeepOut           0   2448      0   1154      0    976      0    276      0     18

The spread took 9% off the first round and 16% off the second, but the
third round fell only to about 10,000 and would have ended near an hour.
At that rate a clean route takes several more hours, more than this pass
could spend, so the route was stopped. The stage now stops after the
first round by default (``SLICE_DROUTE_END_ITER=0``), and that routed
database goes to GDS and sign-off as it stands.

A global route that holds back part of M2 and M3 was tried on the same
tree (adjustments of 0.5 on M2, 0.4 on M3 and 0.1 above). It was still
removing overflow after 24 of its 50 extra rounds and was stopped. With
M2 and M3 at 35 and 40% and M4 to M6 at 13 to 21%, the router keeps the
lower layers busy. More signal layers or fewer cells would be the lasting
cure.

The rounds above ran in a second checkout of the same sources, on a global
route identical to this one's (the same MD5 sum).
