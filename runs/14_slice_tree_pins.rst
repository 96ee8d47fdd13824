.. ---------------------------------------------------------------
.. 14_slice_tree_pins.rst  slice clock tree, pin order and global route
.. ---------------------------------------------------------------

==============================================
Run 14: Slice Clock Tree and Completion Pins
==============================================

1. Clock tree
=============

Run 13 left the slice tree at 400 ps of insertion and 85 ps of skew, with
hold repair stopped at -54 ps after 11,360 buffers. Three tree-only trials
on the placement of run 10b (no memory taps, no repair) compared the
choices below. SLVT buffers with level balancing gave the shortest tree at
an acceptable skew. Upsizing the 317 clock gates made the gated flops
faster than the ungated ones and widened the skew.

.. table:: Tree-only trials at the slow corner (flop clock pins, ps)

   ===========================================  ========  ========  ========
   Trial                                        Earliest  Latest    Skew
   ===========================================  ========  ========  ========
   LVT buffers (run 13)                         337.5     422.6     85.2
   SLVT buffers, level balancing                305.0     361.0     56.0
   as above, gates upsized to ICGx3 or ICGx5    251.2     339.5     88.3
   as above, wider sink and gate clusters       235.3     325.5     90.2
   ===========================================  ========  ========  ========

The stage (``flow/5_cts.tcl``) now builds the tree in SLVT with level
balancing. After the tree, each scan chain is reordered so that flops on
one leaf net follow each other (13,510 links moved), because most of the
894 scan-link hold misses of run 13 joined flops on different branches.

The first full stage stopped in legalization (DPL-0036): 6,892 hold
buffers crowded the input pins, where the port budgets leave a hold window
of about 65 ps (the input's early mean arrival against the latest intake
flop). Hold is now repaired with the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which the platform bars elsewhere, and legalization may move
a cell up to 80 um. That took the hold buffers to 1,883 and met hold.

2. Completion pins
==================

Global route on the new tree ran 50 extra rounds twice without clearing
overflow, as in run 13. A three-round route of the same database showed
why:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              891362        417300           46.82%             1 /  4 / 1723
   M5              744804        163782           21.99%             1 /  5 / 1999
   Total          3499454       1105629           31.59%            16 / 12 / 6085

All of the overflow lay within 20 um of the south edge between x = 160 and
260 um, on the ``cpl_data`` pins and the banks' read data. The plan put the
1,038 ``cpl_`` pins under the south staging banks, which are flush with the
south edge, so their wires had only the 1 um core margin to escape along.
The pins now fill the south edge from the test pins to the west bank column
on both sides of the centred clock pin (ten go to the builder channel), and
the floorplan check rejects any south pin under a macro (design review L1).

The same three-round route then left 1,068 overflowing edges in the 37 um
gap between the west column's banks, which carries their write and read
data, at 36% usage overall. With the global router's layer adjustment cut
from 0.25 to 0.10 it left 128.
With every track given to the router, the global route finished in 127 s
with no overflow. Repair on the routed estimates and the incremental route
after it left one gcell edge one track over (capacity 28, usage 29), which
the detailed route stage now accepts.

3. Figures
==========

The slice's figures at each stage are compared in the following table (both
corners loaded, worst of the two).

.. table:: Slice figures at the slow and fast corners

   ==========================  ==============  ==============  ==============
   Figure                      Placement       Clock tree      Global route
   ==========================  ==============  ==============  ==============
   Setup WNS (ps)              +18.2           +1.8            -2.8
   Setup TNS (ps)              0               0               -2.8
   Hold WNS (ps)               -9.9            +7.0            -15.0
   Standard cells              57,852          64,366          64,642
   Insertion (ps)                              332.5
   Skew over 15,932 flops (ps)                 76.0
   Staging bank lead (ps)                      55 to 67
   Overflowing gcell edges                                     1
   Utilization                 55.0%           58.8%           58.8%
   SLVT share                  0.0%            3.8%            3.8%
   ==========================  ==============  ==============  ==============

4. Not checked
==============

The figures use placement or global-route parasitics and the typical-only
SRAM models, so they are estimates. Skew and insertion come from the
flow's own arrival query at the slow corner. Insertion stays over the
slice's 270 ps share.
