.. ---------------------------------------------------------------
.. 11_top_place.rst  top placement with setup repair
.. ---------------------------------------------------------------

==================================
Run 11: Top Placement with Repair
==================================

1. Result
=========

The top was placed with the views of the slice of run 10b, with the flow
SDC that treats the mode pins as static and with setup repair at
placement. Its register-to-register logic meets setup except three paths
from the core reset synchronizer. The worst slack is in the reset
assertion bounds, which the flow cannot meet (section 3).

.. code-block:: text

   [INFO RSZ-0037] Found 3274 long wires.
   [INFO RSZ-0038] Inserted 19175 buffers in 6529 nets.
   [INFO RSZ-0094] Found 227 endpoints with setup violations.
          0* | ... | -842.613 |   -36022.7 |   -29025.6 |    227 | egress3_tvalid
       final | ... | -528.966 |   -33970.0 |    -5584.6 |     38 | egress3_tvalid

Runs 11a to 11c share one global placement, made with the views of an
intermediate slice placement that is not listed, so they compare the
placement stage alone. Run 11d is the full flow at both levels (``make
slice-place slice-views top-place`` on a clean checkout). The figures are
shown in the following table (slow corner, placement parasitics, ideal
clocks, slices by their placed Liberty views).

.. table:: Top placement with each fix

   ============================  ==========  ==========  ==========  ==========  ==========
   Figure                        Run 06b     Run 11a     Run 11b     Run 11c     Run 11d
   ============================  ==========  ==========  ==========  ==========  ==========
   Setup repair                  no          yes         yes         yes         yes
   Slice outputs buffered        no          no          yes         yes         yes
   Repeater bound (um)           none        none        none        100         160
   Setup WNS (ps)                -1,973.7    -1,008.7    -535.1      -477.4      -527.9
   Worst ``clk_core`` path (ps)  not kept    -1,008.7    -535.1      -124.7      -140.8
   Setup TNS (ps)                -739,124    -12,304     -8,221      -5,025      -5,557
   Hold WNS (ps)                 -9.8        -9.8        -9.8        -9.8        -9.8
   Placement overflow            not kept    0.099       0.099       0.099       0.099
   Standard cells (top)          34,988      39,823      39,896      45,502      40,414
   Cell area (um2)               7,069       8,322       8,333       9,622       8,473
   Utilization                   63.3%       63.6%       63.6%       63.9%       63.6%
   ============================  ==========  ==========  ==========  ==========  ==========

Run 11d took 530 s from synthesis: 208 s in global placement and 236 s in
the placement stage. The slice of run 10b took 576 s from synthesis to its
views.

2. Cause and fix
================

With setup repair alone (run 11a), the worst path was the scan link from
``u_slice3`` to ``u_slice4``, which crosses the die from the north-east
slice to the south-west one. The net had no buffer at all.

.. code-block:: text

     1  174.1 1458.8 -223.6 -223.6 ^ u_slice3/scan_out[0] (txs_slice)
              7014.7 2271.4 2047.8 ^ u_slice4/scan_in[0] (txs_slice)
                            -1008.7   slack (VIOLATED)

The slice's Liberty view, which ``write_timing_model`` writes, gives its
outputs no capacitance limit and its inputs no slew limit, so repair saw no
fault on the net, and the timer read the driver far outside its table.
``flow/fanout.tcl`` now puts a buffer at every slice output whose net spans
more than 100 um (76 nets, run 11b). The buffer was then sized to BUFx24,
but the wire behind it stayed bare because the slice input has no limit
either. ``repair_design`` therefore runs with a repeater bound (run 11c).
The resizer warned that a bound below 151 um adds delay, so run 11d uses
160 um. Run 11c had 5,606 cells more than run 11b, most of them repeaters
on nets that needed none, and run 11d kept the chain links repeated with
far fewer. The chain links no longer show among the failing paths, but
section 4 notes a doubt about how they are read.

3. What limits timing
=====================

Paths of two groups still miss (``path delay`` and ``clk_core``), and the
placement flow cannot close them. Their figures in run 11d are shown in the
following table.

.. table:: Failing path groups of run 11d

   ==============================================  ==========  ==========
   Paths                                           Endpoints   Worst (ps)
   ==============================================  ==========  ==========
   ``rst_core_n`` to egress valid outputs          7           -527.9
   ``rst_core_n`` to spine flops, through bypass   18          -268.9
   ``rst_core_n`` to the pins of slices 3 and 7    2           -154.5
   core reset synchronizer to MBIST collection     3           -140.8
   ==============================================  ==========  ==========

The reset assertion bound (``set_max_delay 1111`` from ``rst_core_n``)
follows the open reset bypass through each slice to its gated
``egress_tvalid``. With the 500 ps output budget, 611 ps are left. The
reset pin is on the west edge, and the repeated wire to slice 3 alone
takes 689 ps, before the slice's own 445 ps arc.

.. code-block:: text

     1    2.7   16.5    4.4    4.4 v rst_core_n (in)
     2   25.6   25.1   98.8  689.1 v rebuffer19178/Y (BUFx12f_ASAP7_75t_SL)
     1   12.1   85.7  445.0 1134.1 v u_slice3/egress_tvalid (txs_slice)
                            -527.9   slack (VIOLATED)

The same bound reaches the D pins of the spine's synchronously reset flops
through the spine's own bypass (``u_cfg_decoder`` and ``u_db_router``
credit pipes, ``u_rdreq_arb`` stage valids and clock gate enables,
``u_test_ctrl`` columns). The slice view also asks for its reset pin 532 ps
before the edge, most likely through the slice's own bypass. These are
constraint questions for the flow SDC, because ``test_mode`` is 0 in ``func`` and the bypass is then
closed, while the reset-to-egress requirement of the east slices is a
matter of where the reset enters.

The clock-domain paths start at ``u_test_ctrl.u_core_reset_sync`` on the
west side and end at ``done_column`` and ``fail_column`` of columns 2 and
3, about 900 um away, in one cycle. Every other ``clk_core`` path has at
least 13 ps.

Run 11e fixed the two synchronizer flops at the middle of the spine in the
floorplan. Columns 2 and 3 then met, but the reset-gated outputs on the
west edge (``mbist_done``, ``mbist_fail`` and the host ready outputs)
missed by up to 299 ps, and the worst slack fell from -527.9 to -575.2 ps,
so the change was not kept. The synchronized reset reaches both ends of
the spine, so it needs a register stage for each column in the RTL, as the
completion bus has.

4. Not checked
==============

The slice view reads the clock-to-output arc of ``scan_out`` as -710 ps
at the top, although its own table gives 206 ps at the smallest load. With
the table's value the worst chain link, ``u_slice3/scan_out[7]`` to
``u_slice4/scan_in[7]`` over 855 ps of repeated wire, misses by about
40 ps instead of passing with 874 ps. The cause in the view was not found,
so the chain links must be judged by flat timing.

Hold was not repaired and is shown with ideal clocks. The slice views come
from the placed slice without a clock tree, and every path through the
SRAMs rests on their typical-only model, so the top's figures are
estimates. ``check_power_grid`` was not run on the top. The picture
``doc/images/txs_top_place.png`` shows run 11d, and
``runs/11_txs_top_place.txt`` keeps its summary and worst paths.
