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
