.. ---------------------------------------------------------------
.. 06_top_place.rst  first placement of the top
.. ---------------------------------------------------------------

=============================
Run 06: Top Placement
=============================

1. Result
=========

The top was placed twice, first with views of the ``NUM_QP`` = 256 slice
and then with views of the ``NUM_QP`` = 128 slice of run 05. The die follows
the slice: four slices and three 10 um channels across, with 14 um edges,
and two slices and a 120 um spine up, with 12 um edges. The figures are
shown in the following table (slow corner, placement parasitics, ideal
clocks, slices by their placed Liberty views).

.. table:: Top placement

   ==========================  ==================  ==================
   Figure                      256 slice views     128 slice views
   ==========================  ==================  ==================
   Die (um)                    1,172.56 x 425.34   1,096.96 x 405.90
   Standard cells (top)        34,722              34,988
   Cell area (um2)             7,383               7,069
   Utilization                 65.0%               63.3%
   Setup WNS (ps)              -2,054.0            -1,973.7
   Setup TNS (ps)              -1,203,781          -739,124
   Hold WNS (ps)               -9.6                -9.8
   ==========================  ==================  ==================

Synthesis gave 21,011 cells and 9,160 flops of the top's own logic. After
the swap, 9,158 scan flops form eight core chains of 1,101 or 1,102 flops
ahead of the slices' chains and a ``clk_cfg`` chain of 345. The first
stages of the two configuration synchronizers are not scanned.

2. What limits timing
=====================

The worst paths start at the static test inputs, which the flow's SDC
leaves free, and pass through a slice's own reset bypass to its stream
valid output, which the slice's view gives 1,826 ps.

.. code-block:: text

    4.7  204.7 v test_mode (in)
   31.6  236.4 v wire13792/Y (BUFx12f_ASAP7_75t_R)
    ...
  131.3  650.7 v wire13788/Y (BUFx24_ASAP7_75t_R)
 1826.1 2476.8 v u_slice3/egress_tvalid (txs_slice)
    4.8 2481.5 v egress3_tvalid (out)
        -1870.5   slack (VIOLATED)

The eight ``scan_out`` ports follow at about -1,400 ps, through the slices'
last chain hop and the top's wire to the west edge. The spine's own logic
is close: of the ``clk_core`` paths that start at a register, only a scan
hop into ``u_rdreq_arb`` misses (-59.7 ps), and the worst functional path
(into ``u_db_router``) has +196.9 ps. Repair inserted 13,846 buffers on
6,407 nets, most of them repeaters on the long wires from the west edge,
which show as diagonal lines in the picture.

3. Not checked
==============

``check_power_grid`` was not run on the top grid, because it took more than
seven minutes a net. The slice views come from the placed slice without a
clock tree, so the top's figures rest on ideal clocks at both levels and on
the typical-only SRAM models inside the slices, and are estimates.
