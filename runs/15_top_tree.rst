.. ---------------------------------------------------------------
.. 15_top_tree.rst  top clock tree and global route
.. ---------------------------------------------------------------

=============================
Run 15: Top Clock Tree
=============================

1. Placement
============

The top's MBIST result outputs now come straight from their registers
(``txs_test_ctrl``). The AND with the synchronized core reset had put the
port gates at a leaf of the spine's reset tree, 82 ps over the output
budget in run 12. Both registers clear on the first edge of a core reset,
which the specification now states. Placement met setup at +21.3 ps
(40,654 cells), with the slice views taken from the slice's placement.

2. Tree
=======

The top tree is built in ``flow/5_cts_top.tcl``. The slice clock pins are
taken off ``clk_core`` and the builder makes the spine's tree alone. A
second run of the builder on the slice pins stopped with CTS-0065, so the
pins get an H-tree by hand from the spine's centre (root, one buffer for
each half, one for each column), and ``repair_clock_nets`` adds repeaters
on its long branches. Then whichever of the spine's flops and the slices'
flops (pin arrival plus the slice's own insertion) come early get a chain
of small buffers after the port.

The builder's latency balancing first chained 205 delay buffers behind the
spine's clock gates and clocked flops at 0.77 to 2.2 ns. Tree-only trials
(spine only, no repair) compared the choices below.

.. table:: Spine tree trials at the slow corner (8,816 clk_core flops, ps)

   ===================================================  ========  ========  ========
   Trial                                                Earliest  Latest    Mean
   ===================================================  ========  ========  ========
   builder defaults (latency balancing on)              766.4     2203.5    1716.2
   no insertion delay                                   348.5     842.6     593.7
   no insertion delay, repeaters 60 um apart            342.4     818.2     581.3
   no insertion delay, repeaters 100 um apart           320.2     779.1     550.2
   as above, clusters of 30 within 80 um                288.2     748.7     544.9
   ===================================================  ========  ========  ========

The last trial was taken. The spread follows distance: the 2,370 flops
within 100 um of the west end, where the host and completion buses enter,
are the latest, 550 um from the root.

After the tree the slice pins are clocked at 378 to 410 ps, so the slices'
flops (pin plus the slice's own 301.9 ps) come at a mean of 696 ps. The
spine's flops came at a mean of 551 ps, and a chain of eight buffers after
the port took them to 495 to 817 ps, mean 708 ps. The tree misses both
hierarchy figures: insertion reaches 817 ps against 595 ps, and the spine
alone spreads over 323 ps against 100 ps of skew across the hierarchy.

A further try gave each spine leaf driver a chain of small buffers, so
that every leaf would meet the latest leaf's mean. The 28,066 buffers were
stacked at their drivers and legalized far apart, and the spine's flops
spread over 1.37 to 2.82 ns, so the try was dropped. A balanced trunk
(fishbone along the spine, or an H-tree with the west end's load in mind)
is the next step.

3. Timing and scan order
========================

Hold repair after the tree inserted 6,468 buffers and stopped at -47.8 ps.
Setup misses by 105 ps on the completion inputs at the west edge
(``host_cpl_data`` into ``u_cpl_fanout``), whose budget counts from the
mean arrival while their flops are clocked at the spread's ends.

A global route of an earlier tree of the same kind (before the new scan
order) left twelve gcell edges one track over, with setup at -158 ps. The
worst path was the scan link from ``u_slice3`` to ``u_slice4``, which
crossed the die through about 750 ps of repeaters. The top's chains now run
through slices 0 to 3 and then 7 to 4, so each link stays within a column
or a row. The top bench passes all ten runs with the new order.

The global route of this tree (1,914 s, most of it repair) left eight
gcell edges one track over and setup at -148.8 ps. The worst paths now run
inside the configuration decoder, from flops clocked at 823 ps at the west
end to flops clocked at 573 ps, so the tree's spread is the cause. The
detailed route was not started.

The top's figures at each stage are compared in the following table.

.. table:: Top figures (slow corner, placement and global-route parasitics)

   ==========================  ==============  ==============  ==============
   Figure                      Placement       Clock tree      Global route
   ==========================  ==============  ==============  ==============
   Setup WNS (ps)              +22.7           -105.0          -148.8
   Setup TNS (ps)              0               -3,266          -3,873
   Hold WNS (ps)               -9.8            -47.8           -10.0
   Standard cells              40,433          50,503          51,647
   Overflowing gcell edges                                     8
   Utilization                 63.5%           63.9%
   SLVT share                  0.2%            2.8%
   ==========================  ==============  ==============  ==============

4. Not checked
==============

The top was not routed in detail in this run. Its tree was built on the slice's
clock tree views (``SLICE_VIEW_DB`` set to the slice's ``5_cts.odb``), not
its routed views. All figures use placement parasitics and the
typical-only SRAM models, so they are estimates.
