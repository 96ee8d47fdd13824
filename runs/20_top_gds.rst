.. ---------------------------------------------------------------
.. 20_top_gds.rst  both levels to GDS and sign-off, chains ending in the spine
.. ---------------------------------------------------------------

=====================================================
Run 20: Both Levels to GDS, Spine Segments at the End
=====================================================

Short excerpts of the runs' reports (check lines, own checks' tables)
are kept beside this record as ``20_reports.txt``.

1. Changes
==========

Three changes of the flow were made ahead of this pass, each from a
result of run 19:

- Scan stitching appends each spine segment after the last slice of its
  chain, where the hardened block drives the scan output, instead of
  ahead of slice 0. The slices keep the scan inputs that the RTL gives
  them, which sign-off's ``[[inserted]]`` entry (ports only) requires.
- The route stage fills with the kit's decaps first (``DECAPx10`` down to
  ``DECAPx1``, then the two fillers, for each threshold voltage), as the
  kit's own list does. The widest decap is 22 times the narrowest filler.
- The route stage's reports no longer remove the fill before extraction.
  Run 19 showed ``remove_fillers`` running on one thread for over 40
  minutes on 5.2 million fillers. A trial of the new report tail on run
  19's filled top database (5.2 million fillers in place) extracted and
  reported in 173 s. Area and cell counts leave spacers out, and the
  threshold-voltage share is written again over logic cells alone.

``flow/scan.tcl`` and ``flow/report.tcl`` are inputs of the slice's
stages too, so the slice was rebuilt from global placement at eight
threads beside the top at six. Its figures at every stage are those of
run 17 to the tenth of a picosecond, and its three timing and abstract
views came out byte for byte equal, so the top, built on the routed
slice's views (``SLICE_VIEW_DB`` at its default, ``7_final.odb``), did
not have to wait for it.

2. Stage figures
================

.. table:: Stage figures (slow corner; flow's own reports)

   ============  =========  ==========  =========  =======  =========
   Level, stage  Setup WNS  Setup TNS   Hold WNS   Cells    Overflow
   ============  =========  ==========  =========  =======  =========
   slice place   -29.1      -32.0       -10.0      58,141
   slice tree    +26.0      0           +0.7       64,390
   slice groute  -15.0      -15.0       -17.5      64,436   0
   slice route   +129.0     0           -27.0      64,436
   top place     +2.1       0           -9.6       40,162
   top tree      +4.9       0           +6.9       52,509
   top groute    -46.4      -186.9      -9.0       52,606   9
   top route     +162.5     0           -73.0      52,606
   ============  =========  ==========  =========  =======  =========

The routed figures rest on wires with shorts and opens after one router
round, so they are not the design's. The router ended its round with
47,598 violations in the slice and 52,624 in the top (DRT-0199). The
stage's own count (FLW-0072, 40,300 and 41,581) counts the entries of the
router's report, which lists at most 10,000 of a type, so it reads low.

The top's tree, on the routed slice views, put the spine's flops at 620.0
to 727.5 ps (mean 670.1 ps) and the slices' flops at a mean of 666.0 ps;
the slice pins at 364.5 to 366.4 ps. Its worst global-route path runs
from the spine's reset synchronizer through a chain of 15 buffers to
``u_slice4/rdreq_ready`` (-46.4 ps).

Fill placed 95,358 cells in the slice and 543,339 in the top (run 19:
5,237,054 fillers alone). The top's route stage took 3,990 s, most of it
in the router's round, and its GDS 64 s.

Of the top's router violations, two thirds lie in the spine's west half
(x below 500 um), most densely at x 100 to 200 um and y 200 to 300 um,
where the read-request skid buffers left the global route's nine
overflowing edges. By layer: M2 15,519, M4 10,674, M3 8,535 (of the
10,000 of each type that the report lists).

3. Slice sign-off
=================

``signoff run signoff/txs_slice.toml`` (eight jobs, ``--record``) read
SIGNOFF OPEN: 21 checks pass, and routing, IR, DRC, LVS, slack, clocks
and electrical are open on their pending rows. Its figures equal run
19's but for the IR drop: 1.30% on VSS (9.13 mV) and 1.14% on VDD, at the
same bank clock tap. The run took 2,018 s.

4. Top sign-off
===============

``signoff run signoff/txs_top.toml`` (seven jobs, ``--record``) ran
beside the slice's run. These checks reported before the run ended:

.. code-block:: text

   PASS  size, structure (74 unread inputs listed), design, equiv, bench,
         crossings, coverage, placement, rtl, gatesim, parasitics,
         corners, power, grid, macros, exceptions, constrained, sdc,
         mutants (26 of 30, 18 of 20 of the control draw)
   FAIL  electrical   slew/func/SS: 733 pins over; worst 0.5446 ns (at most 0.32)
                      port_buffers: 46 ports meet logic with no buffer or pad between
   FAIL  slack        setup/func/SS: -0.025044 ns, u_rdreq_arb.pointer[0]_reg/QN
                      to host_rdreq_tag[1]_reg/D; 5 of 27619 endpoints miss
                      hold/func/FF: -0.003639 ns, cpl_column_data[4065]_reg/QN
                      to cpl_column_data[3732]_reg/SI; 5 of 27554 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk_core: 0.068481 ns (at most 0.05555),
                      48 of 1191 port registers over
                      slew/func/TT: 115.38 ps (at most 60), cpl_column_data[3852]_reg/CLK
   FAIL  ir           drop/VDD: 2.039 % (at most 1.9), 14.3 mV at clkload113 (9.423, 194.13)

Equiv and rtl pass now that the spine's segments end the chains. The
reset crossing passes on the views written with ``test_mode`` held at 0.

The run did not end. Its DRC cut the die into 902 windows, and the
sign-off process, which held the routing trace as well, grew while they
ran, to 46 GB resident and 176 GB virtual at window 531, when the kernel
killed it for want of memory (48 GB of memory and 77 GB of swap). Which
of the two checks grew is not known, since DRC was not run on its own. Lvs, routing and levels had not
reported, and no report.json was written. See section 5 for the checks
run again on their own.

The top's power check read the slices as drawing nothing
(``power/instances.tsv``: 0 W for each ``u_slice``). A hardened block's
power comes from its own sign-off run, and the slice's run, started ten
minutes earlier, had emptied its folder and not yet written its report
when the top's power check ran. The IR figure above therefore holds the
spine's current alone.

5. Checks run again on their own
================================

Two runs of the top followed, each with its own ``--out``, once the
slice's run had ended.

``--only power,ir`` (two jobs): each slice now counts with the 62.7 mW of
its own run, and the top draws 568.7 mW in all. The VDD drop is 2.065%
(14.5 mV) against 1.9% at the same clock load on the west edge (9.4,
194.1 um), and VSS passes. The run took 1,728 s and read SIGNOFF PARTIAL,
as a run of two checks does.

``--only lvs,routing,levels`` (six jobs): the routing check wrote its
shapes and one tile of the router's checker within two minutes, and then
worked in the sign-off process itself for 45 minutes, growing to 39 GB
resident and 86 GB virtual, without a result. It was stopped before it
could take the machine's memory from the own checks beside it. In the
full run the same stage had run for 97 minutes without a result. LVS and
levels were not reached. The one-round route leaves tens of thousands of
shorts, which may weigh on the trace; that was not examined.

The top's DRC, LVS and routing therefore have no result. Routing is
listed in the pending list as sign-off that can't serve the design on
this machine (a row beginning 'tool:'), from its growth in virtual size of
about 1.9 GB a minute when run without DRC. DRC is a plain open row, since it was not
run on its own. A trial of the kit's own KLayout
deck on the slice's GDS, as a possible stand-in, reached 13 of its 272
rule outputs in five minutes and was stopped, so no check of the top's
own wiring stands in.

6. Own checks
=============

Scan shift passes on the top's final database with the slice's final
netlist: 9 chains (eight of 17,029 to 17,038 flops and chain 8 of 345),
34,204 cycles, 755 s. SLVT share passes: 4.10% in the slice, 3.97% in the
top's own cells, 4.09% over the chip with eight slices (limit 35%).

Flat timing (``make flat-timing``, the top's and the slice's netlists and
SPEF from the two sign-off folders, about 8 minutes a session) first
failed every func and mbist session as unreadable: OpenSTA warns that
``clk_core`` (1.111 ns) and ``clk_cfg`` (4 ns) have no common period. The
crossings between them are timed by ``set_max_delay -ignore_clock_latency``
with false hold paths, which need none, so the judge now accepts that one
warning by its full text (and still rejects its bad cases, ``make
check-bad-hier``). Judged again on the same reports:

.. table:: Flat timing across the hierarchy (ps)

   ======  ======  =========  ========  ==============  ============
   Mode    Corner  Setup WNS  Hold WNS  Into a slice,   Unconstrained
                                        setup / hold
   ======  ======  =========  ========  ==============  ============
   func    SS      -27.4      +1.8      +28.0 / +19.0   0
   func    FF      +243.4     -34.3     +314.1 / -34.3  0
   shift   SS      +421.4     +1.8      +421.4 / +19.0  1
   shift   FF      +780.0     -34.3     +780.0 / -34.3  1
   mbist   SS      -27.4      +1.8      +28.0 / +19.0   0
   mbist   FF      +243.4     -34.3     +314.1 / -34.3  0
   ======  ======  =========  ========  ==============  ============

The setup miss is ``rst_core_n``'s maximum delay into slice 3's reset
tree (TNS -1,085.8 ps), which the top's own run, with the slice as its
views, does not see. The hold miss is ``egress0_tready`` into slice 0's
egress skid register (TNS -5,282 ps at FF). The unconstrained endpoint in
shift is ``column_rst_n[1]_reg/D``.

Hierarchical IR drop (``make hier-ir`` with the top's drop from the
power and IR run above): the top drops 1.26% to 1.33% on VDD at the
slices and 0.56% to 0.65% on VSS; with the slice's own 1.14% and 1.30%,
VDD reaches 2.47% at slice 3 against 2.4%, over the limit at six slices,
and VSS 1.96%. With the full run's IR (slices drawing nothing) the same
check read 1.36% at most and passed, which is why that IR was run again.

Utilization (``make utilization``): the slice is at 58.82% against 54%
within 3 points, and fails; all macros are placed as planned.

Clock figures (``make clock-figures``, flat, func at SS, routed
parasitics) fail on every figure: the slice pins are reached 359.8 to
399.1 ps after the port (limit 300 ps; slices 0 and 4 latest), the slices' flops
389.9 to 390.4 ps after their pin (limit 270 ps) with 133.8 ps of skew inside a
slice (limit 80 ps), the spine's flops 585.8 to 744.4 ps after the port,
and the latest flop 789.5 ps after the port with 203.7 ps of skew across
the hierarchy (limits 595 and 100 ps). The slices' memories are clocked
53.6 ps ahead of their earliest flop.

The four-state reset simulation (``make reset-x``) reads the RTL, which
did not change; it was not run again in this pass.

