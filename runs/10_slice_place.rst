.. ---------------------------------------------------------------
.. 10_slice_place.rst  slice placement after the timing fixes
.. ---------------------------------------------------------------

====================================
Run 10: Slice Placement Closed at SS
====================================

1. Result
=========

The slice was placed again from synthesis once the flow SDC treated the
mode pins as static and the fetch, aligner, ICRC and scheduler RTL had been
pipelined further. Run 10a had the constraint change and the fetch, aligner
and ICRC change. Run 10b added the scheduler change and the repeater bound
of the placement stage (section 3), and is the slice that the top of run
11 reads. Both runs used ``make slice-place slice-views`` on a clean
checkout. Run 10b meets setup at the slow corner with placement parasitics.

.. code-block:: text

   [INFO RSZ-0094] Found 243 endpoints with setup violations.
          0* | ... | -240.700 |   -45735.2 |    -9017.6 |    243 | u_fetch.free_lines\[6\]_reg/D
       final | ... |   24.573 |   -44550.0 |        0.0 |      0 | u_fetch.table_read\[6\]_reg/D
   [INFO RSZ-0051] Resized 59 instances: 6 up, 0 up match, 0 down, 53 VT
   setup_wns_ps             4.5
   setup_tns_ps             0.0

The figures of the three placements are shown in the following table (slow
corner, placement parasitics, ideal clocks).

.. table:: Slice placement before and after the timing fixes

   ==========================  ==============  ==============  ==============
   Figure                      Run 05          Run 10a         Run 10b
   ==========================  ==============  ==============  ==============
   Setup WNS (ps)              -332.4          -13.4           +4.5
   Setup TNS (ps)              -47,760         -16             0
   Hold WNS (ps)               -11.8           -9.8            -9.9
   Placement overflow          0.099           0.099           0.099
   Standard cells              56,451          57,190          57,073
   Cell area (um2)             9,860           9,992           10,005
   Utilization                 54.1%           54.5%           54.5%
   SLVT share                  0%              0%              0.1%
   ==========================  ==============  ==============  ==============

2. What limits timing
=====================

The worst paths start at ``u_staging.queue_valid`` and end in the fetch
unit's line table, and the paths from the slice's reset synchronizer to
the gated outputs follow at 27 to 50 ps. The worst runs through two levels
of the location tree that ``flow/fanout.tcl`` builds for the valid bits,
and an ``INVx1`` between them drives eleven loads. Repair stopped at its
20 ps margin before it reached that inverter, and legalization then took
20 ps, as in run 09.

.. code-block:: text

    24   28.6  101.0   77.1  160.2 ^ fanout_89/Y (BUFx4_ASAP7_75t_L)
    11   22.3  221.7  126.4  286.6 v _52688_/Y (INVx1_ASAP7_75t_L)
    24   23.8   68.9  127.6  414.2 v fanout_677/Y (BUFx4_ASAP7_75t_L)
     ...
                            1050.9   data arrival time
                               4.5   slack (MET)

The reset-to-output bounds (``path delay`` group) keep 140 ps, and the
mode pins no longer appear in any path.

3. Repeater bound
=================

``repair_design`` now runs with ``-max_wire_length 160``, because the top
showed long nets into slice pins left without repeaters (run 11). The
resizer reported 16 long wires in the slice, which is too few to move its
timing. The placement stage took 150 s.

4. Not checked
==============

Hold is shown with ideal clocks and was not repaired. After legalization,
19 pins exceed the 320 ps slew limit by at most 15 ps. Electrical repair
runs before legalization, and these are left to the repair after the clock
tree. Every path through the SRAMs rests on their typical-only Liberty with
the 10% derate of the flow SDC, so these figures are estimates. The
floorplan check (``tests/check_floorplan.tcl``) passed every target on the
global placement of run 10b (utilization 53.6%), and ``make ci-place``
passed in 43 s after the stages.

The picture ``doc/images/txs_slice_place.png`` shows run 10b, and
``runs/10_txs_slice_place.txt`` keeps the summary and the worst paths.
