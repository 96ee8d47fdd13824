.. ---------------------------------------------------------------
.. 31_reset_arcs_signoff.rst  reset arcs in the slice's views, ECO chain, sign-off
.. ---------------------------------------------------------------

=====================================================================
Run 31: Reset Arcs in the Slice's Views, ECO Chain and Sign-Off
=====================================================================

Run 31 continued run 30's build (same machine, same build folder) from
the slice's second ECO pass: the slice's polish stage, its GDS and final
views, the slice's sign-off, the top's ECO passes, hold stage and GDS,
the top's sign-off and the own checks across the hierarchy. Its rows in
``runs.csv`` are 31a onwards, and short excerpts of its reports are in
``31_reports.txt``. The flow changes of this run are commits ee5930e,
30c767a and 7385f7c; the stages ran from the sources of commit 7385f7c,
whose later commits change only documents, records and pictures.

1. The reset bound to egressN_tvalid is now timed at the top
============================================================

The slice's views were written with ``test_mode`` held at 0, which
closes the reset synchronizer's bypass mux, and the timer follows no
preset or clear arc by default, so the views had no arc from
``rst_core_n`` to ``egress_tvalid``. In function mode the falling pin
clears the synchronizer's ``DFFASRHQNx1`` flops, whose output gates the
credit, request and valid outputs: that clear arc is the real path.
``flow/views_final.tcl`` writes the routed slice's Liberty views with
the timer told to follow preset and clear arcs
(``sta::set_preset_clr_arcs_enabled``; the Tcl variable of that name
alone changed nothing), and stops when the arc from ``rst_core_n`` to a
gated output is missing. Its check rejected a view of the globally
routed slice, which has no such arc. The views now hold arcs from
``rst_core_n`` to seven outputs (``csr_credit``, ``db_credit``,
``egress_tvalid``, ``mbist_done``, ``mbist_fail``, ``rate_credit``,
``rdreq_valid``). Inside the slice the pin reaches ``egress_tvalid`` in
214.9 ps at SS (9_eco database, no parasitics read).

A probe of run 30's routed top (flow and func constraints, SS, route
SPEF) with a slow view so written:

.. table:: Pin to egressN_tvalid at run 30's top route stage, with the clear arcs

   ==============  ===========  ==========  ==========
   Output          Arrival      Flow slack  Func slack
   ==============  ===========  ==========  ==========
   egress0_tvalid  419.9        +158.1      +191.1
   egress1_tvalid  653.4        -75.4       -42.4
   egress2_tvalid  1,046.9      -468.9      -435.9
   egress3_tvalid  1,377.5      -799.5      -766.5
   ==============  ===========  ==========  ==========

The south row (4 to 7) reads within 20 ps of the north. The pin reaches
the slices through one chain of ``BUFx16f`` wire buffers along the row,
slice 0 at 176.5 ps and slice 3 at 1,122.2 ps, with wire slews up to
456.6 ps between buffers. In func, the pin's one-cycle bound now also
reaches spine registers through the slices' credit outputs
(``u_cfg_decoder.credit_pipe[31]_reg/D`` -638.6 ps) and MBIST outputs
(``u_test_ctrl.fail_column[3]_reg/D`` -388.0 ps), all through the same
chain. The flat timing check follows the same clear arcs
(``tests/hier/load_flat.tcl``).

2. Slice polish stage
=====================

``make slice-polish`` (six rounds, twelve threads) on run 30's second
pass:

.. table:: Polish rounds on the slice's second pass

   =====  ==========  ========
   Round  Violations  Time (s)
   =====  ==========  ========
   0      16,142      1,340
   1      5,287       2,138
   2      3,604       1,510
   3      3,259       1,375
   4      2,890       1,076
   5      2,512       846
   6      2,198       (not logged)
   =====  ==========  ========

Round 0 routes every tile and keeps the wires; rounds 1 to 6 route only
the tiles with violations. Round 6's count comes from the router's
report (``reports/10_polish_drc.rpt``: 919 end-of-line keep-outs, 645
shorts, 249 metal spacing, 222 end-of-line spacing, 133 cut spacing, 30
cut shorts). The stage then wrote its database and stopped in its
report step: ``route_polish.tcl`` did not source ``flow/util.tcl``,
whose area procedure the stage report calls. The build chain that
waited on it saw the database, ran ``make slice-gds``, and stage.sh,
finding no record of the stage's inputs, started the stage again and
removed the database; that start was stopped a minute in, and the
stage's log was lost with it. ``route_polish.tcl`` now sources
``util.tcl`` (commit 7385f7c), which has not yet run to its end. Since
the six rounds took 2.4 hours, the slice's GDS and final views now come
from the second ECO pass (``SLICE_FINAL_FROM=9_eco``), with 16,142
router violations; the polish stage is left out of both levels' chains.

3. Slice sign-off
=================

``make slice-gds slice-final-views`` (31 s for the GDS, about two
minutes for each view), then ``signoff run signoff/txs_slice.toml``
(every check, ``--record``, three jobs beside the top's first ECO pass)
on the second ECO pass as the final database. It reached its verdict in
4,934 s: SIGNOFF FAIL, 20 checks pass; rtl fails, and routing, ir, drc,
lvs, slack, clocks and electrical are open on their pending rows.

.. table:: Slice sign-off, run 31 (against runs 24 and 27)

   ===========  ===============================================  =================
   Check        Run 31                                           Runs 24 and 27
   ===========  ===============================================  =================
   slack        func +1.7 ps at SS; mbist -23.9 ps at SS          func -45.4 ps
                (6 endpoints, bist_data into bank 1); hold
                +9.4 ps at FF
   electrical   918 slew pins at SS, 15 over capacitance          931, 5
   clocks       clock slew 61.8 ps at TT on 6 pins                150.2 ps on 2
   routing      13,831 markers, 29 of 32 items fail               14,613
   drc          681 markers on 76 of 378 windows                  696
   lvs          768 shorts                                        791
   ir           VDD 1.18%, VSS 1.06% (share 0.5%)                 1.41%, 0.98%
   power        65.3 mW                                           63.3 mW
   rtl          82 of 17,120 registers differ (wake ticks)        pass
   ===========  ===============================================  =================

Bench (15 runs), coverage (100% of lines, 99.7% of branches), mutants
(100% and 90%), gatesim (24 items), equiv, crossings, grid, macros,
structure, constrained, exceptions, sdc, corners, parasitics, power,
placement, size, design, lock and goals pass.

The rtl check is new to this RTL. Synthesis names the 768 flops of the
unpacked array ``wake[NUM_QP]`` in ``txs_qp_state`` as two 384-bit rows,
``wake[0][0..383]`` and ``wake[1][0..383]``. The check pairs registers
by name, so the RTL's ``wake[1][0..5]`` meets the netlist's
``wake[1][0..5]``, which by its row belongs to another queue pair, and
the netlist's ``wake[0][6..11]`` meets nothing; 82 registers whose next
state reads them differ. The equivalence of the final and synthesized
netlists and the bench on both netlists pass. Naming each queue pair's
wake register inside its generate block would give one name per element;
that changes the netlist and waits for the slice's next synthesis. It is
a pending row (``txs_slice:rtl``), not a 'tool:' row.

4. Top ECO passes, hold stage and GDS
=====================================

``make top-eco top-eco2 top-hold top-gds`` on run 30's routed top, with
the slice's final views of section 3 (twelve threads each):

.. table:: Top's stages after the route, run 31 (flow timing at SS and FF)

   ================  ======  ==========  ========  ==========  ========
   Stage             Time    Setup (ps)  TNS (ps)  Hold (ps)   Router
   ================  ======  ==========  ========  ==========  ========
   route (run 30)    4,013   -1.2        -1.2      -93.0       40,520
   first ECO pass    5,330   -588.1      -2,655.4  -19.5       13,775
   second ECO pass   3,078   -587.2      -2,270.4  -8.6        14,465
   Vt hold stage     102     -587.2      -2,270.4  +3.2        14,465
   GDS               46
   ================  ======  ==========  ========  ==========  ========

With the views' reset arcs, the first pass began at setup -1,006.0 ps
and its repair reached -545.0 ps on the global route's estimate
(4,371 cells new, resized or moved; every signal net routed again in
three rounds: 40,126, 13,320 and 12,750 violations). The pin now
reaches slice 3's reset pin at 756.1 ps (1,122.2 ps in run 30): the
repair moved the chain's buffers to SLVT and added one, ``wire27953``.
The second pass's repair found nothing more to gain on that path
(708 cells touched, mostly for hold), and its first router round rose
to 21,250 violations before its second ended at 14,465. The hold stage
swapped three cells. Other than the reset paths, the worst flow setup
path is ``u_rdreq_arb.g_slice[7].skid_request[226]_reg`` at -7.8 ps.

.. table:: Reset paths after the Vt hold stage (flow constraints, SS)

   ===================  ========  =======  ========
   Endpoint             Required  Slack    Run 30
   ===================  ========  =======  ========
   egress3_tvalid       578.0     -587.2   untimed
   egress7_tvalid       578.0     -569.3   untimed
   egress2_tvalid       578.0     -377.3   untimed
   egress6_tvalid       578.0     -360.3   untimed
   egress1_tvalid       578.0     -135.7   untimed
   egress5_tvalid       578.0     -118.3   untimed
   u_slice3/rst_core_n  689.3     -65.9    +302.8
   u_slice7/rst_core_n  689.3     -48.6    +321.6
   ===================  ========  =======  ========

The path to ``egress3_tvalid`` (first ECO pass): 688.9 ps through the
input buffer and eleven wire buffers, 67.1 ps of wire to slice 3's pin
at a 202.2 ps slew, 442.1 ps of the slice's arc to ``egress_tvalid``,
and 35.1 ps to the port. The check at a slice's reset pin moves the
required time by -421.7 ps where the views of run 30 moved it by
+314.1 ps: with the clear arcs followed, the view's setup at
``rst_core_n`` also holds the pin's path through the synchronizer's
clear arc to the synchronous resets of the slice's flops. Slices 3 and
7, whose pins met their check in run 30 by the slice's clock latency,
now miss it. Those flops are held in reset for at least four cycles, so
a first edge that the falling pin misses is taken at the next; no
exception was written for it.

5. Top sign-off
===============

``signoff run signoff/txs_top.toml --only`` with every check but lvs and
drc (32 names), ``--record`` and eleven jobs, from 07:21 on the GDS
streamed from ``11_hold.odb``, beside a run of drc alone (its own
``--out``, four jobs). The first reached its verdict in 3,362 s: SIGNOFF
FAIL, 22 checks pass; slack and crossings fail; routing, electrical and
levels are open. The drc run was stopped at 08:28, 67 minutes in, after 400 of its 941
windows, to free the cores for the own checks and CI; it gave no figure; lvs was not run (its
row begins 'tool:').

.. table:: Top sign-off, run 31 (against run 28)

   ===========  ==================================================  ===============
   Check        Run 31                                              Run 28
   ===========  ==================================================  ===============
   slack        setup -554.2 ps at SS in func (rst_core_n to        +26.1 ps, hold
                egress3_tvalid), -587.2 ps in shift; 29 spine       +2.6 ps
                registers through the slices' gated outputs
                (-487.3 ps); one arbiter path -7.8 ps; hold +3.2 ps
   crossings    rst_core_n reaches 44 clock-gate enables through    pass
                the slices' rdreq_valid
   electrical   12 slew pins at SS (wire1774/A 358.9 ps)            12
   routing      13,014 markers, 30 of 34 items                      15,532
   ir           1.806% (limit 1.9%)                                 1.789%
   clocks       pass, clock slew 53.96 ps                           42.79 ps
   power        596.4 mW (slices at 65.27 mW)                       581.4 mW
   levels       the slice's run reads FAIL                          open
   ===========  ==================================================  ===============

Lock, size, structure, design, equiv, bench, coverage, rtl, placement,
gatesim, power, parasitics, corners, grid, macros, mutants, ir, clocks,
exceptions, constrained, sdc and goals pass.

The crossings failure is new with the views' clear arcs. A slice in
reset drops ``rdreq_valid`` as the pin falls, and the request arbiter
takes it into the enables of its clock gates, so the reset's assertion
reaches 44 of them with no synchronizer. A clock gate latches its
enable while the clock is low, and an enable that changes near the edge
is not covered by the reset scheme, so no crossing entry was written for
it.

6. Own checks
=============

On both final layouts (sign-off's netlists and SPEFs of this run):

- Flat timing (``make flat-timing``, three threads, about six minutes a
  session beside the sign-off runs): func SS setup -598.5 ps
  (``egress3_tvalid``), hold -2.0 ps; func FF setup -303.0 ps, hold
  -11.3 ps (out of the slices into ``u_cfg_decoder``'s credit pipe);
  shift SS setup -528.3 ps, one unconstrained endpoint; mbist as func
  (setup -598.5 ps at SS, hold -11.3 ps at FF). 22 items fail in all. Flat timing now
  follows the clear arcs in the slices too, so its setup TNS
  (-1,744,133.6 ps at SS in func) counts the pin's path through each
  slice's synchronizer to the synchronous resets of its flops under the
  one-cycle bound. The flat arbiter path reads -49.4 ps (-7.8 ps with
  the views).
- Utilization: the slice at 58.94% against 54% within 3 points, FAIL;
  the top at 64.35%.
- SLVT share: 3.94% of the slice's cells, 4.92% of the top's, 4.02% of
  the chip's, PASS.
- Scan shift of the slice's final netlist: 8 chains, 4,356 cycles, PASS
  (98 s).
- Reset check: both RTLs and the slice's final netlist, PASS.

Clock figures, the hierarchical drop and the top's scan shift were not
run on these layouts.
