.. ---------------------------------------------------------------
.. 03_slice_outline.rst  slice outline resized after synthesis
.. ---------------------------------------------------------------

=====================================
Run 03: Slice Outline and Placement
=====================================

1. Result
=========

The first slice floorplan used the planned core of 232 x 116 um (die 234.16
x 118.26 um). With the ``NUM_QP`` = 256 netlist of run 02 it opened at the
following utilization, before the scan swap and any repair.

.. code-block:: text

   [INFO IFP-0102] Core area:                        26933.342 um^2
   [INFO IFP-0103] Total instances area:             18476.521 um^2
   [INFO IFP-0104] Effective utilization:                0.686

Global placement ran timing-driven on that outline. Its first timing pass
(a virtual ``repair_design`` over 72,000 nets) had run for more than ten
minutes when the run was stopped, so no placed figures exist for it.

2. Fix
======

The outline was derived again from the netlist. The placed standard-cell
area is the synthesized 10,500 um2, plus 1,390 um2 for 19,063 flops that
grow from DFFHQNx1 (1.08 um) to SDFHx1 (1.35 um), plus about 6% for repair
buffers, which gives about 12,600 um2. With 100 um2 of taps and 7,980 um2
of macros, 54% needs a core of about 38,300 um2. At 2:1 that is 513 rows
(138.51 um) by 276.48 um, and with the 1.08 um margin the die is 278.64 x
140.67 um. The bank gap grows to 44.9 um.

Global placement was made wirelength-driven, because CI runs it on every
landing and has about 20 minutes for all its steps.

3. Figures
==========

The two runs compare as follows at the slow corner, with placement-based
parasitics and ideal clocks.

.. table:: Slice floorplan and placement

   ==========================  ==================  ==================
   Figure                      232 x 116 core      276.48 x 138.51 core
   ==========================  ==================  ==================
   Utilization at floorplan    68.6%               48.3%
   Utilization after repair    not reached         53.4%
   Global placement            stopped at 10 min   222 s
   Setup WNS                   not reached         -1,307 ps
   ==========================  ==================  ==================

The negative slack of the resized run is the subject of run 04.
