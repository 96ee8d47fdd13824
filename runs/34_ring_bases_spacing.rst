.. ---------------------------------------------------------------
.. 34_ring_bases_spacing.rst  ring bases off the 2 MB grid, least spacing
.. ---------------------------------------------------------------

=====================================================================
Run 34: Ring Bases off the 2 MB Grid and a Least-Spacing Deck
=====================================================================

Run 34 adds two checks that run 33's slice passed though it should not
have, and measures run 33's slice with them. The design and the flow are
run 33's: the sources of commit 51de4e2 through the flow of commit
60e4ead. Its rows in ``runs.csv`` are 34a onwards, and short excerpts of
its reports are in ``34_reports.txt``.

1. What changed
===============

- The benches' send-queue bases (``make_context`` in the bench package).
  Every base had page bits 19:0 clear, so the slice's address add, which
  it splits into base pages 8:0, 17:9 and 35:18, only ever added zeros
  below bit 18. The bases now vary with the queue pair and epoch; one
  queue pair in four keeps a 4 GB aligned base, one has its low pages
  just below a 2 MB boundary and one its pages 17:0 just below a 1 GB
  boundary, so that slots past the first carry into the next part.
- ``tests/faults/ring_base_low_bit.patch``: the low add reads
  ``sq_base[8:1]`` for ``sq_base[8:0]`` (``rtl/txs_sched_pipe.sv``). It
  is a ``[[fault]]`` of both configurations (``fails = "bench"``), and
  CI's function runs include the faults check.
- ``tests/drc/spacing.drc``: each metal's least spacing (M1 to M3 18 nm,
  M4 and M5 24 nm, M6 and M7 32 nm, M8 and M9 40 nm) in any direction,
  between edges of any length, over the whole GDS. Both configurations
  run it under ``decks.own``; ``make drc-spacing`` runs it on each
  level's GDS and prints the first places of each rule; ``make
  check-bad-drc`` (in CI) draws a gap at a wire's end and a diagonal
  gap on every metal, 2 nm short of the rule and at the rule, and fails
  unless every short gap is marked and nothing else.

2. Benches and the planted fault
================================

Each bench ran in a copy of the tree with the fault applied (``signoff
run ... --only bench``, its own ``--out``):

.. table:: The fault ``ring_base_low_bit`` and three probes of the same add

   =================================================  ==================  ==================
   Change to ``txs_sched_pipe``                        Slice bench         Top bench
   =================================================  ==================  ==================
   ``sq_base[8:1]`` for ``[8:0]``, earlier bases       all 12 tests pass   (not run)
   ``sq_base[8:1]`` for ``[8:0]``, new bases           12 of 12 tests fail 8 of 8 tests fail
   low add's carry into the middle dropped (probe)     9 of 12 fail        (not run)
   high part's increment dropped (probe)               7 of 12 fail        (not run)
   ``sq_base[17:10]`` for ``[17:9]`` (probe)           12 of 12 fail       (not run)
   =================================================  ==================  ==================

The probes are not committed. On the tree itself, with the new bases,
both benches pass every test, and the function checks read as before:
slice mutants 30 of 30 and 18 of 20, top 26 of 30 and 18 of 20, with
the same survivors; coverage 100% and 99.7% in the slice, 99.6% and
99.0% at the top. The faults check passes at both levels (slice 34 s,
top 57 s).

3. The slice rebuilt
====================

The machine was new, with an empty build folder, so the slice was built
again from synthesis (``make slice-gds``, 213 minutes). Every stage gave
run 33's figures (rows 33a to 33j): 62,681 cells and 52.8% after
placement, 69,766 cells after the tree, 72,699 cells, +10.3 ps and
overflow 5 after global route (1,831 s), 30,462 router violations,
-84.7 ps and -104.1 ps after detailed route (5,829 s at nine threads),
-136.9 ps and 33,683 violations after the first ECO pass (1,650 s at
fourteen threads), and -120.2 ps, +9.7 ps, 73,052 cells and 33,090
violations after the second (2,734 s). Times differ from run 33's;
results do not.

4. Least spacing on the slice's GDS
===================================

``make drc-spacing-slice`` on the final GDS (2 min 43 s, four threads):

.. table:: Markers of ``tests/drc/spacing.drc``, whole die

   ========  =======  =========
   Metal     Least    Markers
   ========  =======  =========
   M1        18 nm    33
   M2        18 nm    752
   M3        18 nm    3,671
   M4        24 nm    1,100
   M5        24 nm    242
   M6        32 nm    58
   M7 to M9           0
   ========  =======  =========

Each place reported at M1 (27.928, 104.660 and 60.219, 15.561 um), M2
(4.527, 91.413), M3 (23.777, 55.104; 20.961, 62.739; 18.465, 96.660;
166.509, 82.866; 164.264, 75.600) and M6 (163.714, 23.744) lies within
31 nm of a marker, the M6 one within 127 nm (the marker's first corner;
its edges run 0.4 um along y 23.721 and 23.744 um). The M1 markers at
(27.936, 104.660) and (60.228, 15.560) are pairs of 7 nm edges 17 nm
apart, which no M1 spacing rule of the kit's deck measures. The
standard cells of all four threshold flavours, each laid out alone
(212 cells a library), have no marker.

Sign-off's drc on the same GDS with ``--seed 3`` (its own ``--out``,
eight jobs, 674 s): the deck ran 76 of the 378 windows, and its own
deck's items read 33, 752, 3,663, 1,099, 242 and 58 markers. The kit's
deck marked M6.S.1 at (163.71, 23.74) in a window of this draw; it
marked no M1 to M3 spacing rule.

5. Slice sign-off
=================

Every check in one run (``--record``, nine jobs, 33 minutes from 16:08,
beside a CI dry run in a fresh clone), on the rebuilt GDS:

- Pass (22): lock, design, bench, coverage, mutants (30 of 30, 18 of
  20), faults, placement, size, structure, grid, equiv, crossings,
  parasitics, corners, macros, gatesim (24 items), power (68.07 mW;
  68.03 mW with run 33's benches, whose ring addresses differ), rtl,
  exceptions, constrained, sdc and goals.
- Open on their rows, each with run 33's figure: ir (VDD 0.780%, VSS
  0.626%), slack (mbist -120.2 ps on 43 endpoints, func -11.3 ps on 11;
  hold +9.1 ps at FF), routing (34,639 markers), lvs (923 shorts),
  clocks (slew 105.0 ps at TT; port skew 213.5 ps at SS on 295 of 1,783
  port registers) and electrical (1,395 slew pins at SS, 25 over
  capacitance).
- drc: 4 of 23 items pass. The kit's deck, on the default draw of 76
  windows, fails the same 13 items with the same 1,946 markers as in run
  33; the own deck fails 6 of its 9 rules (33, 752, 3,663, 1,099, 242
  and 58 markers on M1 to M6).
- ``runs/signoff.csv`` changes only in power.
- The CI dry run of commit 549dc36 in a fresh clone with an empty HOME
  passed 11 of 11 steps in 1,846 s (the function checks with faults took
  1,835 s of it beside this sign-off).

6. What is left
===============

- Sign-off's drc stays open on the slice with the own deck's markers:
  2,868 of the 5,856 lie at x 190 to 230 um, beside the west banks'
  pins, where run 33's record places most of the router's violations
  too, and the rest spread over the core.
- The top has not been built on this machine, so the own deck has not
  run on a top GDS.
