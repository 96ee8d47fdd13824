.. ---------------------------------------------------------------
.. 18_top_trunk.rst  top clock trunk, grid phase and slice views
.. ---------------------------------------------------------------

=====================================
Run 18: Top Clock Trunk and Grid
=====================================

1. Clock tree
=============

The spine tree of run 15 spread the spine's flops over 495 to 817 ps,
because the builder's clusters sat at distances from the root that grew
toward the west end. ``flow/5_cts_top.tcl`` now builds the top tree by
hand down to sixteen taps, and the builder only below them:

* A BUFx24 under the ``clk_core`` pin drives a repeated trunk down the
  channel between slices 1 and 2 to a BUFx24 root at the spine's centre.
* The root feeds an H-tree to the eight slice pins (a buffer for each
  half and for each column), cut into equal pieces of at most 140 um with
  BUFx12f repeaters.
* A binary tree along the spine's centre line reaches the middle of 16
  equal stretches over the same wire and buffers. Each clock gate goes to
  the tap of its stretch, and each tap's ungated flops hang on a buffer of
  their own, so that they see the same depth as gated flops.
* ``clock_tree_synthesis -clk_nets`` builds the leaf trees below the taps
  (136 nets, gated nets and the whole ``clk_cfg`` tree listed).
* Early groups of ungated flops and early taps get BUFx2 trims toward a
  target fixed before the first trim.

Tree-only trials on the placement of run 15 gave the figures below
(slow corner, placement parasitics, M5 wire estimate).

.. table:: Top tree trials (ps)

   ==============================================  ===========  ===============  =========
   Trial                                           Slice pins   Spine flops      Latest
   ==============================================  ===========  ===============  =========
   run 15 (builder's spine tree, hand H-tree)      378 - 410    495 - 817        817
   trunk and taps, BUFx16f, 120 um pieces          489 - 492    570.5 - 767.7    824
   own buffer for ungated flops, 140 um pieces     407 - 410    636.7 - 762.2    762
   trim target fixed                               367 - 370    593.5 - 719.6    720
   trims for small ungated groups                  367 - 370    645.0 - 719.6    720
   BUFx24 repeaters                                409 - 413    662.9 - 736.1    745
   BUFx12f repeaters (taken)                       361 - 363    632.6 - 707.8    708
   BUFx8 repeaters                                 457          710.5 - 795.4    795
   ==============================================  ===========  ===============  =========

The shortest route from the port to the south slices' pins is 668 um, so
the pins come at about 360 ps, and the slices' own 300 ps put their flops
near 665 ps. Insertion (595 ps) can't be met this way. A faster trunk on
wide upper-layer wire, or a shorter slice tree, is needed.

2. Grid phase and slice feed points
===================================

The slice's V7 feed points for its IR run are written by
``signoff/feeds.tcl``, which finds where the top's M8 straps cross each
slice's M7 supply pins and stops unless all eight copies agree. On the
first grid it stopped:

.. code-block:: text

   u_slice4 (MX) has 312 VDD feed points and u_slice0 has 288, and its
   first to differ is (9.180, 0.500) um in its own coordinates where
   u_slice0 has (9.180, 9.400)

pdngen counts an M8 offset to the centre of the first strap, which is VSS,
and the grid script subtracted half a strap width as well. VSS was
centred 0.8 um below the spine's centre line, so the mirrored row met the
straps 1.6 um off the other row. The offset now puts VDD on the centre
line, and every copy is fed at the same 288 VDD and 312 VSS points. The
M9 straps and the bump points did not move (``signoff/bumps.tcl`` wrote
the same file).

3. Slice views
==============

A trial of the top's logic checks on an unrouted database failed the reset
crossing: ``rst_core_n`` reached 44 clock-gate enables and registers of the
spine through the slice views. The slice's reset synchronizer passes the
pin straight through in scan test, and the views, written without case
analysis, kept that as combinational arcs from ``rst_core_n`` to seven
outputs (``rdreq_valid``, ``csr_credit`` and others). The views are now
written with ``test_mode`` held at 0, which removes exactly those seven
arcs.

The same trial found the configuration request named as a net in the
crossing entry, where the final netlist has ``u_cfg_decoder.req_reg``. It
also found that the scan chains' spine segments, stitched ahead of slice
0, rewire the eight ``scan_in`` pins of ``u_slice0``. Sign-off's
``[[inserted]]`` entry takes only ports, so ``equiv`` and ``rtl`` fail on
those pins until the segments are moved to the ends of the chains.

4. Global route
===============

The top was rebuilt on slice views from the slice's tree stage of run 17
(``SLICE_VIEW_DB=build/txs_slice/5_cts.odb``). Its figures are compared
with run 15 in the following table.

.. table:: Top figures at the slow corner (runs 15 and 18)

   ==========================  ===========  ===========
   Figure                      Run 15       Run 18
   ==========================  ===========  ===========
   Tree setup WNS (ps)         -105.0       +12.4
   Tree hold WNS (ps)          -47.8        -49.5
   Spine flops (ps)            495 - 817    631 - 787
   Slice pins (ps)             378 - 410    364 - 367
   Global route setup (ps)     -148.8       -32.0
   Global route hold (ps)      -10.0        -11.7
   Gcell edges over            8            15
   Cells at global route       51,647       47,306
   Global route time           1,914 s      294 s
   ==========================  ===========  ===========

The worst setup paths run inside the configuration decoder, whose logic
is strung along the spine through repeaters. The 15 gcell edges are each
one track over, around the read-request skid buffers of slice 1, where
repair added cells. The detailed route stage now takes an overflow limit
from its settings, 20 for the top.
