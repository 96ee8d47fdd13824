.. ---------------------------------------------------------------
.. 19_first_signoff.rst  first routed pass and sign-off of both levels
.. ---------------------------------------------------------------

======================================
Run 19: First Routed Pass and Sign-off
======================================

1. Detailed route
=================

Both levels were routed for one round of the detailed router
(``SLICE_DROUTE_END_ITER`` and ``TOP_DROUTE_END_ITER`` at 0), filled,
streamed to GDS and run through ``signoff`` in full. The slice ran at
eight threads beside the top at six. The top was built on slice views from
the slice's tree stage (``SLICE_VIEW_DB=build/txs_slice/5_cts.odb``).

The first attempt of both stopped in fill: ``filler_placement`` was given
the LVT fillers alone and refused the RVT rows' implant (DPL-0050), so no
routed database was written. Fill now takes the fillers of every
threshold voltage, and both routes were run again.

The routed figures are given in the following table.

.. table:: Routed figures (one router round, slow corner, extracted)

   ==========================  ===========  ===========
   Figure                      Slice        Top
   ==========================  ===========  ===========
   Router violations           47,598       50,218
   Route time (one round)      47 min       about 65 min
   Setup WNS, flow (ps)        +129.0       not reported
   Hold WNS, flow (ps)         -27.0        not reported
   Cells                       64,436       47,306 before fill
   ==========================  ===========  ===========

The routed setup figures rest on wires with shorts and opens, so they
are not the design's.

2. Slice sign-off
=================

``signoff run signoff/txs_slice.toml`` ran in full on the routed slice
with eight jobs. Lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure (81 unread inputs listed with their reasons),
crossings, placement, macros, grid, power, parasitics, corners, sdc,
constrained, exceptions and goals pass (21 checks).
The layout checks fail as a one-round route must:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 465 s
           fail shorts: 2398 shorts: cpl_data[1001] to cpl_data[999], ...
   FAIL  slack        52 of 63 items passed, 649 s
           fail setup/func/SS: -0.025931 ns (at least 0), u_staging.queue_valid[3]_reg/QN
                to u_fetch.u_build_gate.u_icg/ENA; 14 of 33388 endpoints miss
           fail hold/func/FF: -0.015718 ns (at least 0), u_staging.g_input[3].word_q[35]_reg/QN
                to u_staging.g_queue[3].data_q[35]_reg/D; 52 of 33386 endpoints miss
   FAIL  drc          3 of 16 items passed, 1435 s
           fail rule/M4.AUX.3: 236 of 'M4 may not bend' at (190.33, 68.04) in txs_slice, ...
   FAIL  ir           0 of 2 items passed, 1457 s
           fail drop/VSS: 1.2666 % (at most 0.5), 8.87 mV at memory_clock_tap_1 (196.749, 129.06)
           fail drop/VDD: 1.1423 % (at most 0.5), 8 mV at memory_clock_tap_1 (196.749, 129.33)
   FAIL  routing      3 of 36 items passed, 1831 s
           fail rules/Lef58EolKeepOut/M2: 10623 in routing/violations.txt

Electrical fails on 665 pins over the slew limit at SS (worst 656 ps
against 320 ps) and one pin 0.3 fF over its capacitance limit, on nets
that the router left open or shorted. The DRC deck's markers are few
(hundreds) and lie around the west bank column, where the router's
shorts are densest.

The IR drop is new information. Fed at its 288 VDD and 312 VSS V7
points, the slice drops 1.27% on VSS at the workload's power, against
its 0.5% share of the hierarchy's 2.4%. The worst point is the clock
buffer that taps the staging banks (196.7, 129.1 um), at the north edge
of the builder channel between the bank columns. The slice's grid was
not examined further in this pass.

Clocks fails on port skew: the first completion-line registers of the
intake (``u_staging.input_line[0]``) are clocked 87 ps from the mean
arrival of the port registers at SS, against 55.6 ps, and sign-off reads
127 ps of flop skew in the slice. The run's verdict was SIGNOFF FAIL (21
passed; routing, ir, drc, lvs, slack, clocks and electrical failed), since
the pending list of that commit did not yet hold those rows. It now
does. The run's figures are in ``runs/signoff.csv`` (written with
``--record``).

.. table:: Slice sign-off figures (run 19)

   ==============================  ==============
   Figure                          Value
   ==============================  ==============
   Power at the workload           62.7 mW
   SRAM power                      38.1 mW
   Clock power                     7.9 mW
   Setup slack, func SS            -25.9 ps
   Hold slack, func FF             -15.7 ps
   Clock latency, SS               294 ps
   Flop skew                       127 ps
   IR drop, VSS                    1.27% (8.87 mV)
   DRC markers                     1,039
   Router violations (checker)     36,435
   Wire length                     720 mm
   ==============================  ==============

3. Top sign-off
===============

The top's route stage wrote its routed and filled database, but the
stage had not ended 40 minutes after the database was written. Fill had
placed 5,237,054 filler cells in the spine and channels, and the stage's
reports, which remove the fill and extract the wires, ran on one thread.
The stage was stopped, so the top has no GDS, no flow report of its
routed timing and no sign-off run in this pass. Fill at the top needs
another approach, for example extraction of the filled database without
removing the fill.

Trials of the top's logic checks on a database streamed from an earlier
global route (run 18, section 3) are the only sign-off results of the top
so far. Size and structure passed. The synchronizer and qualified
crossing entries passed once the request was named by its register, and
the reset entry failed on the slice views' bypass arcs, which the views
no longer have (not rerun since). Equiv and rtl fail on the rewired
``scan_in`` pins of ``u_slice0``.

4. Not checked
==============

The top has no routed timing, GDS, DRC, LVS, IR or power figure. The
project's flat timing, clock figures across the hierarchy and
hierarchical IR drop read the sign-off runs of both levels, so they did
not run on routed levels. Scan shift passed on the slice's final
netlist (8 chains of 1,991 to 1,992 flops, 4,112 cycles, 142 s), and on
the top's routed database ``7_final.odb`` with the slice's final netlist
(8 chains of 17,029 to 17,038 flops and chain 8 of 345, 34,204 cycles,
680 s).
