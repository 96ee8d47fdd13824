.. ---------------------------------------------------------------
.. 33_bank_data_core.rst  per-bank BIST data, shorter slice core, rail ends
.. ---------------------------------------------------------------

=====================================================================
Run 33: Per-Bank BIST Data, a 506-Row Slice Core and Fed Rail Ends
=====================================================================

Run 33 lays both levels out again from synthesis to mend three figures
that the 530-row slice of run 32 lost: the placed slice's utilization
band, the slice's setup in mbist and func, and the hierarchical IR
drop. Its rows in ``runs.csv`` are 33a onwards, and short excerpts of
its reports are in ``33_reports.txt``. The run continued in run 32's
build folder on the same machine; every stage from synthesis on ran
again, since its inputs' content changed.

1. What changed
===============

- ``txs_mbist``: each staging bank's write data comes from a register
  of its own (``g_bank_data[*]``), beside the register that feeds the
  context and token RAMs and the compare's expected bit. One register
  (``bist_data_reg``) drove the 1,024 write-data muxes of all four banks
  and missed mbist setup by 69.5 ps on 34 endpoints in run 32, with the
  banks of a column 49.5 um apart. The copies carry ``keep``, since
  synthesis merges identical flops: it keeps six (the four bank copies
  as ``g_bank[*].u_bank_ram.mbist_data_reg``, ``bist_data_reg`` and
  ``u_mbist.issue_expect_reg``).
- The slice's core is 506 rows of 4,871 sites (263.034 x 136.62 um,
  die 265.194 x 138.78 um) instead of 530. Run 32's globally placed
  slice read 49.2% against 54% within 3 points; at this width the
  figure goes with the inverse of the height. The top's die becomes
  1,118.776 x 421.56 um from its floorplan script, and the bank gap
  43.02 um.
- The slice's M5 pairs are aligned to the row start in front of the
  west banks' pins (1.136 um from the core's west edge, from 0.3 um),
  and an extra pair stands where rows end beside a memory's side
  without pins (two pairs: the token RAM's and the west banks' west
  sides).
- The bump and feed points were written again from the new top grid
  (``signoff/bumps.tcl`` and ``feeds.tcl``): 522 bump points a rail,
  312 VDD and 325 VSS feed points a slice (336 VDD before).

2. The cause of the slice's IR drop
===================================

Run 32's slice IR maps and voltage files were read rail by rail. The
drop was under 0.26% on every VDD rail beside the west banks' pins
except two: the rail at y 97.47 um (1.432%) and the one at y 143.91 um
(1.428%), both at x 201.96 to 206.7 um. Their rows start at the bank's
halo (x 201.906 um), and the first M5 pair east of it stood at
206.712 um, so each rail end there was a 4.8 um stub of M1 and M2 fed
from one side. The grid on the two rails is the same as on their
neighbours; the load is not. Three clock buffers
(``clkbuf_1_1__f_u_icrc.term_clk``, ``clkbuf_1_1__f_u_icrc.state_clk``,
``clkbuf_leaf_45_clk_core``) drew 78.1 uW on the stub at y 97.47 um,
where the next rail up drew 3.6 uW; ``memory_clock_tap_1`` and the
egress output clock's root buffer drew 50.2 uW at y 143.91 um. The
other row ends beside memories read at most 0.74% (west banks' west
side, a 2.8 um stub) and 0.44% (east banks' pin side).

.. table:: Worst VDD drop by region, run 32's slice

   ====================================  ===========  ==========
   Region                                Stub (um)    Drop (%)
   ====================================  ===========  ==========
   West banks' pin side                  4.8          1.432
   West banks' west side                 2.8          0.741
   Channel east of the stubs             --           0.575
   East banks' pin side                  1.4          0.441
   Context RAM's pin side                4.2          0.411
   Token RAM's pin side                  2.9          0.394
   Scheduler                             --           0.389
   ====================================  ===========  ==========

A first mend put a pair inside every row end more than 1 um from a
pair, six in all (commit cf3ac6c). Its global route read -267.0 ps and
-101.8 ps of hold after the first repair round, and the stage was
stopped there. The probe below then timed the write data into the
banks after global route on the same placed database (``5_cts.odb``) with each grid in turn:

.. table:: Setup after global route by grid, before repair

   ==============================================  ==========  ==========
   Grid                                            WNS (ps)    TNS (ns)
   ==============================================  ==========  ==========
   Run 32's (pairs from 0.3 um, no extra pairs)    -277.2      -21.6
   A pair inside every row end (6 extra pairs)     -367.2      -32.0
   Pairs aligned to the banks' pins, 2 extra        -247.6      -11.7
   ==============================================  ==========  ==========

The extra pairs in front of the memories' pins put via stacks on the M4
tracks that reach the pins. The run uses the third grid (commit
51de4e2): with the pairs aligned so that one stands just inside the
rows in front of the west banks' pins, the east banks' row ends, 30 um
across the channel, lie within 1 um of a pair as well, and no pair is
added in front of any pins. The context RAM's pin-side rows now end
5.2 um from a pair and the token RAM's 3.9 um, both regions under 0.42%
in run 32.

3. Slice
========

Synthesis took 45 s: 64,017 cells with the six macros (64,011 standard
cells), 16,912 flops, 317 clock gates, 9,553 um2 of standard cells.
Sign-off's lock, design, bench, coverage and mutants checks pass on the
new RTL (coverage 100% of lines and 99.7% of branches, mutants 30 of 30
and 18 of 20 with the same two survivors as run 32).

.. table:: Slice stages, run 33 (against run 32 on the 530-row core)

   ============  =======  ===========  ==========  ========  ============
   Stage         Cells    Setup (ps)   Hold (ps)   Util (%)  Run 32 util
   ============  =======  ===========  ==========  ========  ============
   place         62,681   +2.3         -11.3       52.8      50.4
   cts           69,766   +7.3         +6.6        56.5      53.9
   global route  72,699   +10.3        +5.0        57.1      54.0
   ============  =======  ===========  ==========  ========  ============

The floorplan check reads 51.5% at global placement, PASS. Global
route overflowed 5 gcell edges, above the south-west bank in the bank
gap (x 183 to 191 um, y 50.2 um), on the bank's write data. Its first
repair round ended at -280.9 ps and -112.7 ps of hold, its second at
-41.2 and -6.3 ps and its third at +10.3 and +5.0 ps; those rounds
added 2,933 cells (218 um2), where run 32's added 184, and took the
slice from 56.5% to 57.1%.

The global route stage took 1,350 s, where run 32's took about half as
long, because of its three repair rounds.

4. Top through detailed route
=============================

The top's stages read the views of the globally routed slice. Its die
is 1,118.776 x 421.56 um, and ``signoff/bumps.tcl`` and ``feeds.tcl``
were run on its ``3_pdn.odb`` (section 1).

.. table:: Top stages, run 33 (against run 32)

   ============  =======  ===========  ==========  ========  =============
   Stage         Cells    Setup (ps)   Hold (ps)   Util (%)  Run 32 setup
   ============  =======  ===========  ==========  ========  =============
   place         42,280   -26.7        -9.9        64.8      -43.4
   cts           52,999   +21.6        +2.3        65.1      -9.6
   global route  53,122   -19.6        +5.1        65.1      -85.4
   route         53,122   +8.6         -24.3       65.1      +36.4
   ============  =======  ===========  ==========  ========  =============

Global route overflowed 1 gcell edge (limit 20). The detailed route ran
its one round in 3,301 s at six threads beside the slice's route and
left 40,159 router violations (run 32: 43,375). The top's ECO passes
need the views of the routed slice and had not started when this
record was written.

5. Slice detailed route
=======================

Two rounds in 6,414 s at nine threads: 78,418 violations after the
first and 30,462 after the second (run 32: 54,810 and 13,309). Setup
reads -84.7 ps and hold -104.1 ps on the route's extraction, before the
ECO passes (run 32: -49.0 and -7.6 ps). The setup miss is a completion
data input (``cpl_data[736]``) whose hold buffer, inserted at global
route, drives 37 fF of wire to ``u_staging.g_input[2].word_q[224]_reg``
(868 ps of slew); the hold miss is ``scan_en`` into the staging
queues' scan enables at FF.

A placement of a 510-row core (4 more rows, in a copy of the tree, not
committed) read 51.1% at global placement and 56.0% after its tree,
against 51.5% and 56.5% at 506 rows. It was stopped at global route to
leave the machine to the ECO passes.

6. Slice ECO passes, GDS and own checks
=======================================

Both passes ran at fourteen threads (``SLICE_ECO_THREADS``, commit
60e4ead), with nothing beside them.

- First ECO pass (1,752 s): the route's extraction read -161.5 ps and
  -13.2 ps of hold. Setup repair stopped at once on RSZ-0074 ("Failed to
  build tree from global routes for pin 'fanout_847/Y' and net
  'fanout_847_net' ... found route to 1 pins, expected 24"), and so did
  its run without buffering; the net is one of the 2,732 that the stage
  renames where a net's name equals an instance's. Hold repair added 250
  buffers (+10.0 ps). 459 cells new, resized or moved, 952 nets routed
  again in one round (33,683 violations); then -136.9 ps and +8.9 ps on
  the flow's timing after the round (run 32: -123.6 ps).
- Second ECO pass (2,494 s): repair from -136.9 ps to -28.6 ps before
  RSZ-0074 stopped it on the same net, then to -13.1 ps without
  buffering; 8 hold buffers; 48 cells and 116 nets; two router rounds
  (40,670 and 39,097 violations over every tile, 33,090 at the end);
  setup -120.2 ps (TNS -1,258.1 ps) and hold +9.7 ps after routing
  (run 32: -69.5 ps). The worst paths now start at a bank's own BIST
  data register (``g_bank[0].u_bank_ram.mbist_data_reg``): its fanout
  buffer drives 24 of the write-data muxes, and the mux's last NAND2
  drives 29 fF of wire to the bank's pin (509 ps of slew, 657 ps). The
  register sits beside its bank as intended; the muxes' output wires
  are long.
- GDS in 21 s, and the final views (slow, fast, typical) in about 100 s
  each.
- ``make utilization`` on the final database: 57.15% (73,052 cells,
  12,445.7 um2 of cells, 111.6 um2 of taps and 7,980 um2 of macros over
  35,935.7 um2), FAIL against 54% within 3 points by 0.15 points. The
  first ECO pass had read 57.15% as well. The globally placed slice
  passes (51.5%).
- The slice's scan shift passes (8 chains, 4,356 cycles, 87 s), and the
  reset check passes on both RTLs.

7. Slice sign-off
=================

The five RTL checks had passed on these sources before the layout (its
own ``--out``, three jobs): lock, design, bench, coverage and mutants.
The layout checks then ran in one run (``--only`` every other check,
``--record``, twelve jobs, 1,350 s from 06:30, with nothing beside it):

- Pass: placement, size, structure, grid, equiv, crossings, parasitics,
  corners, macros, gatesim (24 items), power (68.03 mW), rtl (7 of 7),
  exceptions, constrained and sdc.
- Open on their rows: ir (VDD 0.780% at ``hold5448``, 165.4, 18.6 um;
  VSS 0.626% at ``_079279_``, 203.1, 136.6 um; run 32: 1.432% and
  1.202%), slack (mbist -120.2 ps on 43 endpoints, func -11.3 ps on 11;
  hold +9.1 ps at FF), routing (29 of 32 items: 34,639 markers in 28
  rule items and 9,693 shorts), drc (1,946 markers in 13 of 16 items on
  76 of 378 windows), lvs (923 shorts), clocks (slew 105.0 ps at TT on
  5 pins; port skew 213.5 ps at SS on 295 of 1,783 port registers) and
  electrical (1,395 slew pins at SS, 25 over capacitance, 33 completion
  data inputs with no buffer).
- goals failed because the run measured no bench figure; ``--only
  bench,goals`` in its own ``--out`` passed it (1,000 words and 333
  packets a kilocycle).

.. table:: Slice sign-off, run 33 against run 32

   ==========================  ====================  ====================
   Figure                      Run 32 (530 rows)     Run 33 (506 rows)
   ==========================  ====================  ====================
   IR drop, VDD / VSS          1.432% / 1.202%       0.780% / 0.626%
   Setup, mbist / func         -69.5 / -0.3 ps       -120.2 / -11.3 ps
   Hold at FF                  +9.7 ps               +9.1 ps
   Router violations           16,808                33,090
   Routing markers             14,272                34,639
   Power                       65.31 mW              68.03 mW
   Utilization, routed         54.02%                57.15%
   ==========================  ====================  ====================

8. Checks across the hierarchy
==============================

- ``make hier-ir HIER_TOP_IR=build/signoff/txs_top_power/ir``: PASS at
  1.873% on VDD at slice 3 (1.093% + 0.780%) and 1.374% on VSS at
  slice 0. The top's part is run 32's, on 530-row slices at 65.31 mW, so
  the figure is an estimate until the top is laid out on this slice.
- ``make slvt-share``: 3.99% of the slice's 73,052 cells, 4.15% of run
  32's top and 4.01% of the chip, PASS.
- The reset check passes on run 33's slice netlist.
- Flat timing, clock figures and the top's scan shift need the top on
  this slice and were not run.

9. What is left
===============

- The top's ECO passes, hold stage, GDS and sign-off on run 33's slice
  views, and the checks across the hierarchy on both final layouts.
- The slice's mbist and func setup, which the per-bank registers did not
  mend on the shorter core: the write-data muxes' output wires are long,
  and both ECO passes lost their buffering to RSZ-0074 on one net.
- The routed utilization, 0.15 points over the band; a core of 509 or
  510 rows, or a global route that adds fewer cells, would hold both
  figures in the band, with the placed slice near 51%.
