.. ---------------------------------------------------------------
.. 04_slice_wide_nets.rst  buffer chains on wide slice nets
.. ---------------------------------------------------------------

======================================
Run 04: Buffer Chains on Wide Nets
======================================

1. Result
=========

The first placement on the resized outline (run 03) missed setup by 1,307
ps. The worst path ran from ``scan_en`` through 36 buffers in series to a
scan enable pin, and the reset paths through 22.

.. code-block:: text

   200.0  200.0 v input external delay
     4.8  204.8 v scan_en (in)
    46.1  250.9 v wire2025/Y (BUFx24_ASAP7_75t_R)
    66.7  317.6 v load_slew2024/Y (BUFx24_ASAP7_75t_R)
     ...
    51.3 2328.6 v load_slew1810/Y (BUFx12f_ASAP7_75t_R)
     3.5 2332.2 v egress_tkeep[0]_reg/SE (SDFHx1_ASAP7_75t_L)
         -1307.1   slack (VIOLATED)

2. Cause
========

``scan_en`` reaches 19,507 pins once the flops are scan flops.
``repair_design`` fixes slew on such a net by buffering along its route,
which gives a chain, not a tree. ABC had done the same to every wide net of
the netlist: its ``buffer`` step left chains of BUFx2 (fanout 10) on the
reset, the MBIST compare data and the queue-pair select lines, four deep on
some reg-to-reg paths.

3. Fix
======

The floorplan stage removes the synthesis buffers (``remove_buffers``, 6,122
cells). Before repair, ``flow/fanout.tcl`` gives every signal net of more
than 25 pins a tree by location: the pins are cut into compact groups of 24,
each group gets a BUFx4 at its centre, and the buffer inputs are grouped
again until 24 or fewer remain. ``repair_design`` then sizes the tree and
mends slew. Clock nets are left to the clock tree. The effect of each step
is shown in the following table (slow corner, placement parasitics, ideal
clocks).

.. table:: Slice placement with each fix

   ==========================  ==============  ==============  ==============
   Figure                      Chains          Trees           Trees, no ABC
                                                               buffers
   ==========================  ==============  ==============  ==============
   Setup WNS (ps)              -1,307.1        -484.3          -351.1
   Setup TNS (ps)              -6,015,071      -26,702         -54,266
   Standard cells              71,800          71,575          67,054
   Utilization                 53.4%           52.8%           52.1%
   ==========================  ==============  ==============  ==============

The middle column reused the global placement of the first, so only the
last column reflects a full run of the flow. That run was repeated from
synthesis after unrelated RTL edits that left the netlist unchanged, and
every figure came out equal to the last digit. Total negative slack rose
in the last run while the worst slack improved, and that rise was not
analysed further.

4. What limits timing now
=========================

The remaining setup misses, grouped by the unit of their endpoint, are
listed in the following table.

.. table:: Failing endpoints after the fix

   ==========================  ==========  ==============
   Endpoints                   Count       Worst (ps)
   ==========================  ==========  ==============
   ``u_fetch``                 171         -351.1
   slice top level             60          -280.8
   ``u_icrc``                  124         -212.6
   ``u_ctx_ram`` pins          100         -109.2
   ``u_tok_ram`` pins          39          -102.5
   ``u_picker``                4           -72.8
   ==========================  ==========  ==============

The fetch unit's worst path runs from the descriptor queue's read pointer
through the descriptor multiplexer and a line-count adder into
``free_lines``, 23 cells deep. The ICRC's runs from the aligner's
``rotate_shift`` select, whose drivers each carry 18 to 20 loads, through
the rotate multiplexer into the CRC XOR tree in the same cycle. The memory
pins are reached from ``mbist_en``, which is free in the flow's SDC with a
200 ps input budget, through the BIST multiplexer to the address pins. The
placement stage runs no ``repair_timing``, so none of these cells has been
sized for timing yet.
