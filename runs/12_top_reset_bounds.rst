.. ---------------------------------------------------------------
.. 12_top_reset_bounds.rst  top placement with two-cycle reset bounds
.. ---------------------------------------------------------------

=========================================
Run 12: Top Placement with Reset Bounds
=========================================

1. Result
=========

The top was placed again with the slice views of run 10b after two
changes that run 11 called for. The worst slack went from -527.9 ps to
-81.9 ps, which is still 26 ps beyond the 56 ps allowed at this stage.
The remaining misses are the two MBIST status outputs and hold, which is
not repaired before the clock tree.

.. code-block:: text

   setup_wns_ps             -81.9
   setup_tns_ps             -163.5
   hold_wns_ps              -9.9
   Endpoint: mbist_done (output port clocked by clk_core)
        1   22.7  253.2  139.5  139.5 ^ u_test_ctrl.u_core_reset_sync.stage2_reg/QN
        1   26.3   51.7   44.8  663.0 v _25756_/Y (AND3x4_ASAP7_75t_SL)
                     -450.0  628.0   output external delay

The figures before and after are shown in the following table (slow
corner, placement parasitics, ideal clocks, slices by their placed
Liberty views).

.. table:: Top placement before and after the reset changes

   ============================  ==========  ==========
   Figure                        Run 11d     Run 12
   ============================  ==========  ==========
   Setup WNS (ps)                -527.9      -81.9
   Setup TNS (ps)                -5,557      -163.5
   Worst ``clk_core`` path (ps)  -140.8      -81.9
   Hold WNS (ps)                 -9.8        -9.9
   Standard cells (top)          40,414      40,727
   Cell area (um2)               8,473       8,558
   SLVT share                    0.3%        0.2%
   ============================  ==========  ==========

2. Cause and fix
================

The reset pin enters at the west edge, and its assertion bound of one core
cycle could not be met to the egress valid outputs of slices 3 and 7,
about 1 mm away: 689 ps of wire and 445 ps inside the slice against the
611 ps left by the 500 ps output budget. The flow and shift constraints now
bound the core reset to two core cycles at the top, and the interface
specification states that the gated outputs fall within two core cycles of
the top's reset pin. Every partner of such a port is reset from the same
pin, so it takes no transfer meanwhile. The slice keeps its one-cycle bound.

The MBIST done and fail registers of columns 2 and 3 took their reset from
the west synchronizer, about 900 um away, in one cycle (-140.8 ps). They
now take the reset of their own column, which is registered at each column.

3. Open
=======

``mbist_done`` and ``mbist_fail`` are ANDed with the spine's synchronized
core reset at the west edge. That net drives every synchronous reset of
the spine's west column through a buffer tree built by location, and the
two output gates sit at its leaves, 663 ps after the clock against 628 ps
allowed. A lightly loaded branch of the reset for the port gates (which
synthesis must not merge with the main one) or a timing-driven split of
the tree would close it. Hold is repaired after the clock tree, which is
not built yet. Every figure rests on ideal clocks and the typical-only SRAM
models, so it is an estimate.
