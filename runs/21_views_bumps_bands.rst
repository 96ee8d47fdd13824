.. ---------------------------------------------------------------
.. 21_views_bumps_bands.rst  slice views with wires, top bumps and pin bands
.. ---------------------------------------------------------------

===========================================================
Run 21: Slice Views with Wires, Centred Bumps and Pin Bands
===========================================================

Short excerpts of the runs' reports are kept beside this record as
``21_reports.txt``.

1. Top sign-off on run 20's database, second attempt
====================================================

``signoff run signoff/txs_top.toml`` (four jobs, ``--record``) was started
again on run 20's routed top, on the sources of commit 0a24eb1, with 80 GB
of swap. The routing check wrote its shapes and one tile of the router's
checker in the first two minutes, and its trace then ran inside the
sign-off process from the start of the run. The process grew steadily:

.. table:: Size of the sign-off process during the second attempt

   =========  ===========  =========  =========
   Minutes    Resident GB  Swap GB    Virtual GB
   =========  ===========  =========  =========
   6          11.8         0          --
   12         20.6         0          --
   44         40.6         --         74.5
   63         40.4         62.5       175.4
   =========  ===========  =========  =========

At 63 minutes it held 103 GB with 20 GB of swap left, and DRC had
finished 117 of its 902 windows at four jobs. It was stopped before the
kernel killed it. Eighteen checks had reported, with the figures of run
20, and three were not applicable:
lock, size, structure, design, equiv, crossings, bench, placement, rtl,
coverage, gatesim, power, grid, macros, parasitics and corners pass, and
electrical and slack are open on their rows. IR, clocks, mutants, sdc,
constrained, exceptions, DRC, LVS, routing and levels did not report.

DRC on its own stayed small (section 2), so the growth is the trace's:
about 1.6 GB a minute, as in run 20 (section 5), until it outgrows this
machine. The row
``txs_top:routing`` keeps its 'tool:' reason with both measurements.
Which part of the layout makes the trace grow was not examined; the top's
route holds tens of thousands of shorts after one round.

2. Top DRC and LVS on their own
===============================

``--only drc`` on run 20's layout (ten jobs, its own ``--out``) ended in
5,424 s; its process held 6 to 7 GB when sampled. Sign-off samples 902 of the die's
4,510 windows. Of 24 items, the GDS against the database and the deck's
run pass, and 21 rules fail with 11,461 markers, almost all of them in
the top's own wiring at the spine's edges:

.. table:: Top DRC on run 20's layout (sampled windows)

   ================  =======  ==========================================
   Rule              Markers  Where
   ================  =======  ==========================================
   M4.AUX.3 (bend)   3,717    spine's north edge at x 320 to 345 um
   M4.S.1            3,030    the same
   M4.S.2            2,687    the same
   V4.S.1-2-3        982      the same
   M5.S.2            356      the same
   V5.S.1-2-3        254      the same
   15 more rules     435      M2 to M7 and V3 to V6
   ================  =======  ==========================================

A further 581,389 markers lie in 19 rules that stock blocks break too,
which sign-off does not judge. The markers cluster where the route left
shorts in front of slice 1's spine pins.

``--only lvs`` on the same layout (four jobs) ran the layout trace that
it shares with the routing check. The process grew from 12 GB to 32 GB
in two minutes and was stopped by a guard at 36 GB, 16 minutes in, with
no result. ``txs_top:lvs`` is now a 'tool:' row beside routing.

3. Slice views without wires
============================

The top times each slice through its Liberty views, which ``flow/views.tcl``
writes from the routed slice, one corner a session. A hold miss that flat
timing found and the top's own run did not (``egress0_tready`` into slice
0's skid register, -34.3 ps at FF in run 20) led to the view's hold
constraint at that pin: 97.8 ps, where the slice's own netlist and
sign-off's SPEF give about 150 ps.

The view session ran ``extract_parasitics`` and then the timer, but the
timer never saw the extracted wires: ``report_net`` on a clock leaf net
read a wire capacitance of 0.000 fF there, against 2.352 fF in sign-off's
SPEF. Every net of the views was timed with its pin loads alone. The same
pattern is in the route stage's reports, whose routed slack (+129.0 ps
in the slice, +162.5 ps in the top in run 20) was likewise without wires.

Writing the SPEF and reading it back gives the timer the wires. On the
same session the clock of that skid register arrived at 217.0 ps after
the slice pin at FF, against 162.6 ps before and 218.3 ps with sign-off's
SPEF. ``flow/views.tcl`` now does so for each Liberty view, and the route
stage reads its SPEF back once for each corner. The abstract view needs
no parasitics and skips them. The new views differ widely from the old:

.. table:: Slice view arcs before and after (ps)

   ==================  ========  ==============  ======  ======
   Pin                 Corner    Arc             Old     New
   ==================  ========  ==============  ======  ======
   egress_tready       fast      hold            97.8    134.7
   egress_tvalid       fast      clock to out    255.4   328.8
   egress_tvalid       slow      clock to out    417.4   506.7
   egress_tdata[22]    slow      clock to out    244.9   411.7
   scan_out[7]         fast      clock to out    171.7   324.3
   cpl_line[2]         fast      setup           -12.7   -116.9
   ==================  ========  ==============  ======  ======

Over all pins, clock-to-output grew by 47 to 153 ps at the fast corner
and by 54 to 185 ps at the slow one, and the largest hold requirement
grew by 108 ps (``cpl_line[2]``, fast).

Run 20's top sign-off and both of its attempts timed the slices with the
old views, so their slack across slice pins is optimistic. Flat timing
(run 20, section 6) reads the slices' own netlists and SPEF and is the
better figure there.

4. Top changes
==============

Three changes of the top were made with the new views, each from a result
of run 20:

- Bumps. VDD had 145 sites and VSS 174, since the VDD array started
  50 um in from the south-west corner and VSS 25 um. The worst VDD drop
  (2.06%) lay at the west edge, 40 um from the nearest VDD column. The
  two arrays together are now centred on the die, VDD at (10.98, 15.45)
  um and VSS 25 um further in x and y, so each rail has 22 columns and 8
  rows (174 sites and 522 feed points once the monitor's two sites are
  taken out) and an edge column within 11 um of each side. The M9 straps follow (``-starts_with POWER``).
- Port buffers. The top buffers every input at the tree stage
  (``buffer_ports -inputs``), as sign-off's electrical check asks. After
  the tree, each of the 1,157 inputs with a load meets exactly one buffer
  (the other 74 are unread); run 20 had 35 inputs with several loads.
- Pin bands. A slice's spine pins are 1,313 M5 pins in 155 um of its edge,
  about 0.12 um apart. In run 20, 56% of the top's router violations lay
  within 10 um of those edges and 72% within 15 um. The rows in a band
  8 um deep in front of each slice's pin span are cut, so that no cell
  stands where wires turn onto the pins.

5. Stage figures
================

The top was rebuilt from synthesis with the new views at six threads
(route) and eight (other stages). The route stage's figures now include
the extracted wires.

.. table:: Top stage figures (slow corner for setup, flow's own reports)

   ============  =========  ==========  =========  =======  ========
   Stage         Setup WNS  Setup TNS   Hold WNS   Cells    Overflow
   ============  =========  ==========  =========  =======  ========
   run 20 place  +2.1       0           -9.6       40,162
   run 20 route  +162.5     0           -73.0      52,606
   place         +0.7       0           -9.9       40,206
   tree          +13.8      0           +5.1       48,518
   groute        -41.2      -92.5       -44.8      48,899   5
   route         +2.4       0           -13.8      48,899
   ============  =========  ==========  =========  =======  ========

The tree put the slice pins at 360.1 to 362.7 ps and the spine's flops at
623.9 to 771.7 ps (mean 656.9 ps) against the slices' mean flop at
661.9 ps. The worst setup path after global route runs from the
configuration decoder's write register across the die, through 18
buffers and six gates, to a stage clock gate's enable (-41.2 ps).

The global-route stage's hold repair reported +5.1 ps and 371 buffers,
yet the stage's report after the incremental route read -44.8 ps at FF,
on slice 0's read-request outputs into the spine's skid registers. A
replay of the whole stage from the tree database (four threads), with
the worst hold printed after each step, read -27.2 ps before the repair,
+5.1 ps after it, after legalization and after the incremental route,
and -44.8 ps once the parasitics were estimated again from the new
route. The repair works on the estimate of the route before it, and the
stage repairs once.

The router's round left 52,490 violations (DRT-0199; run 20: 52,624).
Of the entries that its report lists (at most 10,000 a type: 34,036 in
run 21, 34,300 in run 20), the pin bands moved those within 5 um of the
slices' spine edges from 6,356 to 1,180, those at 5 to 10 um from
12,961 to 8,726 and those at 10 to 15 um from 5,518 to 12,572. The total
did not fall, which suggests that the wires themselves, not the cells in
front of the pins, crowd that strip. The route stage took 4,076 s and
its GDS 39 s.

6. Sign-off of the rebuilt top
==============================

``--only power,ir,slack,electrical,clocks`` (five jobs) on the rebuilt
top:

.. code-block:: text

   PASS  power        571.8 mW on the run test=workload, mode func, corner TT
   PASS  drop/VSS     1.5924 % (at most 1.9), 11.1 mV at (5.022, 220.86)
   PASS  drop/VDD     1.1527 % (at most 1.9), 8.07 mV at (127.926, 251.37)
   OPEN  slack        setup/func/SS -0.01471 ns, 1 of 27618 endpoints
                      hold/func/FF -0.033133 ns, egress0_tready to u_slice0/egress_tready,
                      36 of 27553 endpoints, by 0.2511 ns in all
                      hold/func/TT -0.006242 ns, 5 endpoints
   OPEN  electrical   slew/func/SS 865 pins over, worst 0.6787 ns (at most 0.32)
                      port_buffers: 2326 ports meet logic with no buffer or pad between
   OPEN  clocks       slew/func/TT 211.18 ps (at most 60), 31 of 9164 pins;
                      port skew 26.8 ps at SS (at most 55.6), passes

Both rails now meet the top's 1.9%, against 2.06% on VDD in run 20. The
hierarchical drop (``make hier-ir`` with the slice's run 20 drop) is at
most 2.215% on VDD (slice 3) and 2.000% on VSS (slice 0), against 2.4%,
and passes; the slice's own 1.30% and 1.14% are still over its 0.5%
share.

The hold miss at ``egress_tready`` is the one flat timing found in run
20, now seen by the top through the corrected views. The port-buffer
check now fails on outputs: with the new views no hold buffer lands on
the egress outputs, which a slice pin drives straight to the port, and
``buffer_ports`` had been given inputs only.

7. Run 22: outputs buffered too
===============================

``buffer_ports`` now takes outputs as well as inputs. The top was built
again from the tree stage (the stages before it unchanged) in a build
folder of its own:

.. table:: Top stage figures of run 22 (slow corner for setup)

   ======  =========  =========  ========  =======  ========
   Stage   Setup WNS  Setup TNS  Hold WNS  Cells    Overflow
   ======  =========  =========  ========  =======  ========
   tree    +13.8      0          +5.1      50,923
   groute  -41.7      -97.9      -10.8     51,316   1
   route   +36.8      0          -12.9     51,316
   ======  =========  =========  ========  =======  ========

After the tree every one of the 3,562 connected ports meets exactly one
buffer (an own query of the database, not committed). The router's round
left 52,466 violations; the route stage took 3,247 s.

``--only power,ir,slack,electrical,clocks`` (eight jobs):

.. code-block:: text

   PASS  power        573.9 mW on the run test=workload, mode func, corner TT
   PASS  electrical   port_buffers
   OPEN  electrical   slew/func/SS: 875 pins over; worst 0.6164 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.033453 ns, egress0_tready to u_slice0/egress_tready,
                      28 of 27553 endpoints, by 0.1479 ns in all
                      hold/func/TT: -0.0063 ns, a doorbell-router scan link, 1 endpoint
   PASS  drop/VSS     1.5877 % (at most 1.9), 11.1 mV at (5.022, 220.86)
   PASS  drop/VDD     1.1527 % (at most 1.9), 8.07 mV at (127.926, 251.37)
   OPEN  clocks       slew/func/TT 171.04 ps (at most 60), 35 of 9164 pins;
                      port skew 25.4 ps at SS (at most 55.6), passes

Setup now passes in every mode at both corners (+16.9 ps at SS). The
hierarchical drop with run 22's top is at most 2.216% on VDD (slice 3)
and 2.000% on VSS (slice 0), and passes. Scan shift passes on run 22's
top with the slice's final netlist: 9 chains through the new port
buffers, 34,204 cycles, 641 s.

8. Own checks
=============

``make flat-timing`` and ``make clock-figures`` ran on run 21's top
(``HIER_TOP_DIR`` at its sign-off folder) with run 20's slice, before
run 22 existed; they were not run again on run 22.

.. table:: Flat timing across the hierarchy, run 21 (ps)

   ======  ======  =========  ========  =============
   Mode    Corner  Setup WNS  Hold WNS  Unconstrained
   ======  ======  =========  ========  =============
   func    SS      -43.5      pass      0
   func    FF      pass       -36.9     0
   shift   SS      pass       pass      1
   shift   FF      pass       -36.9     1
   mbist   SS      -43.5      pass      0
   mbist   FF      pass       -36.9     0
   ======  ======  =========  ========  =============

The setup miss runs from slice 4's staging queue into the spine's
read-request skid register; others are -29.5 ps into slice 3's staging
input and -26.3 ps on ``rst_core_n``'s maximum delay into slice 3's reset
tree (TNS -1,204 ps). The hold miss is ``egress0_tready`` into slice 0's
egress skid register (TNS -4,344.5 ps), which the top's sign-off now sees
through the corrected views (-33.1 ps in run 21).

Clock figures (flat, SS): slice pins 327.6 to 400.0 ps after the port
against 300 ps, slice flops 390 ps after their pin against 270 ps with
133.8 ps of skew against 80 ps, spine flops at 586.0 to 721.8 ps, the
latest flop at 790.3 ps against 595 ps, and 206.5 ps of skew across the
hierarchy against 100 ps. All fail, as in run 20.

9. Not done
===========

- The slice was not rebuilt. Its layout is run 20's; the route stage's
  report change and the new views are its only changes, and a rebuild
  would rerun its route (about 40 minutes and 28 GB) for reports alone.
- The global-route stage's hold loss (section 5): a second repair after
  the incremental route is the next step. In run 22 the same stage lost
  15.9 ps (from +5.1 to -10.8 ps). ``flow/6_groute.tcl`` is an input of
  the slice's stages too, so it was left for the slice's rebuild.
- No full sign-off run of the top ends on this machine while routing and
  LVS trace the layout; a route without shorts may change that, which was
  not tried.
- The top's DRC was run on run 20's layout, not on run 21's or 22's.
- Flat timing and clock figures were not run on run 22, and reset-x was
  not run again (it reads the RTL, which did not change).
