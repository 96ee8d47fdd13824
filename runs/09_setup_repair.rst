.. ---------------------------------------------------------------
.. 09_setup_repair.rst  setup repair at slice placement
.. ---------------------------------------------------------------

=================================
Run 09: Setup Repair at Placement
=================================

1. Result
=========

Run 05 placed the slice with electrical repair only and missed setup by
332 ps. The placement stage now runs ``repair_timing -setup`` after
``repair_design`` and before legalization. Run 09 repeated that stage on the
global placement of run 05, so the RTL, the SDC and the cell positions were
the same and only the stage differed. The resizer reported the following
lines.

.. code-block:: text

   [INFO RSZ-0094] Found 293 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -302.985 | ...
        424* |       0 |     111 |       30 |      0 |     3 |    +0.0% |   20.297 | ...
   [INFO RSZ-0045] Inserted 30 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 111 instances: 39 up, 0 up match, 0 down, 72 VT

2. Cause
========

The worst paths of run 05 were slow because of weak drivers, not logic
depth. On the path into ``u_fetch.free_lines[6]`` an ``INVx1`` drove nine
loads and 23.7 fF with a 217 ps slew, and the ``AO21x1`` that selects the
line count drove eleven loads at 209 ps. Electrical repair leaves such
cells alone, because their slews are inside the Liberty limit. Sizing them
up and moving 72 cells to SLVT took 345 ps from that path, as the following
lines show (run 05 first, then run 09).

.. code-block:: text

     9   23.7  217.3  128.7  406.3 v _60870_/Y (INVx1_ASAP7_75t_L)
    11   21.9  208.5   94.8  660.7 v _82167_/Y (AO21x1_ASAP7_75t_L)
                            1382.3   data arrival time

     9   24.0   61.2   39.8  235.8 v _60870_/Y (INVx5_ASAP7_75t_SL)
    11   22.0   97.3   49.0  388.0 v _82167_/Y (AO21x2_ASAP7_75t_SL)
                            1037.5   data arrival time

3. Fix
======

``flow/4_place.tcl`` repairs setup at the slow corner to a margin of 20 ps.
Legalization took 20 ps of it in this run (+20.3 ps after repair, +0.6 ps
after ``detailed_placement``). Repair is bounded to 100 passes and to 70%
utilization. ``flow/open.tcl`` now also bars the kit's excluded cells
(``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*`` and the flops that synthesis
avoids) from the resizer. Only synthesis had barred them before. The figures
before and after are shown in the following table (slow corner, placement
parasitics, ideal clocks).

.. table:: Slice placement of run 05 without and with setup repair

   ==========================  ==============  ==============
   Figure                      Run 05          Run 09
   ==========================  ==============  ==============
   Setup WNS (ps)              -332.4          +0.6
   Setup TNS (ps)              -47,760         0
   Hold WNS (ps)               -11.8           -11.8
   Standard cells              56,451          56,514
   Cell area (um2)             9,860           9,886
   Utilization                 54.1%           54.2%
   SLVT share                  0%              0.1%
   ==========================  ==============  ==============

Setup repair took 53 s of the 199 s that the stage ran. The constraints
and RTL of run 05 were still in place, so the figures include the
constraint artefacts that runs 10 and 11 no longer have. Hold is shown with
ideal clocks and was not repaired.
