.. ---------------------------------------------------------------
.. 30_wake_reset_bound.rst  wake-tick scheduler, one-cycle reset bound
.. ---------------------------------------------------------------

==========================================================================
Run 30: Wake-Tick Scheduler and One-Cycle Reset Bound, Both Levels Rebuilt
==========================================================================

Run 30 rebuilt both levels from an empty folder on a new machine (15
cores of an AMD EPYC, 47 GB) after two design changes: the scheduler's
throttle rule (commit e556364) and the top's reset bound in its flow and
shift constraints (commit a7e276f). Its rows in ``runs.csv`` are 30a to
30l and 30x, and short excerpts of its reports are in ``30_reports.txt``. The build ran from the sources of commit 84f60ca, whose later
commits change only benches, documents and this record. No sign-off run
was made in run 30.

1. Throttled queue pairs took every frame
=========================================

The benches' ``starve`` test commits every queue pair but one at rate 0
with 4,096-byte messages, and the last one unlimited, then rings them
all. On the RTL of commit a7e276f the unlimited queue pair sent 337 words
per kcycle in the slice bench (341 at slice 3 of the top bench), and 286
with the others at rate 1 and empty buckets, against the 1,000 that one
word a cycle gives. Every tick (64 cycles, about 21 frames) cleared every
``throttled`` bit, and the round robin retried each throttled queue pair
once per pass, so the failed retries took every frame.

A failed token check now records a wake tick, the frame's stamp plus
``ceil(shortfall / rate)`` ticks, cut to 63, and ``throttled`` clears
when the 6-bit tick count reaches it, or at a commit or rate update of
the queue pair. At rate 0 no wake is written. The first version divided
in one cycle and missed setup by 346.9 ps at the slice's global route
(``u_sched_pipe.wait_shortfall[1]_reg`` through 50 cells of the divider
into ``u_qp_state.wake_tick[5]_reg``, 1,378.4 ps against 1,049.1 ps).
The divide now runs in two pipeline cycles, three quotient bits each,
and the wake reaches the flags four cycles after the update, before the
same queue pair can be throttled again.

.. table:: Starve test, unlimited queue pair's words per kcycle

   ==================================  ==============  ==============
   Phase                               Commit a7e276f  Commit e556364
   ==================================  ==============  ==============
   alone                               1,000           1,000
   beside 127 at rate 0                337             1,000
   beside 127 at rate 1, empty         286             1,000
   with eight at rate 1                1,000           1,000
   ==================================  ==============  ==============

The slice bench has sign-off's twelve runs, so its ``starve`` test and a
wake test that times every read request of 133 throttled queue pairs
(rates 1 to 7, waits of 2 to 64 ticks) follow the ``throttle`` test
after core resets. The top's ``starve`` run also checks 42 queue pairs of
the other seven slices at rates 1, 2 and 4. Both benches pass every run.
Mutants of the new logic first survived (slice: a wake select inverted
and one stuck off, a remainder of the divide, a refill bit; top: one
slice's wake select stuck on); with the two new checks the slice's
mutants check reads 30 of 30 and 18 of 20, and the top's 26 of 30 and 18
of 20. The scheduler's Murphi model has the new rule, two new invariants
and a planted fault of the old rule (12.9 million states in 102 s at
four threads). A slice alone at ``NUM_QP`` = 256 was not simulated.

2. Reset bound
==============

The top's flow and shift constraints bounded ``rst_core_n`` to the gated
outputs and to its whole fanout at 2,222 ps. They now bound the gated
outputs and the wires to the spine's synchronizer and the slices' reset
pins at 1,111 ps, and only the spine's bypass-mux fanout at 2,222 ps.
``make reset-bound`` (CI) holds every constraint file to the one-cycle
bound and rejects the eased case.

On the top's route stage (flow constraints, SS, its route SPEF, slice
views of the global route) the bounds are met:

.. table:: Core reset paths at the top's route stage

   ======================================  ========  ============  ========
   Endpoint                                Required  Arrival (ps)  Slack
   ======================================  ========  ============  ========
   ``host_rdreq_valid``                    628.0     556.9         +71.1
   ``host_rate_ready``                     628.0     540.4         +87.6
   ``host_db_ready``                       628.0     443.5         +184.5
   ``u_slice3/rst_core_n``                 1,425.1   1,122.2       +302.8
   ``u_slice7/rst_core_n``                 1,425.1   1,103.5       +321.6
   spine synchronizer ``stage2`` RESETN    1,113.1   62.3          +1,050.8
   ======================================  ========  ============  ========

Two things remain. The slice's timing view has only a setup check at
``rst_core_n`` and no arc from it to ``egress_tvalid``: the views are
written with ``test_mode`` held at 0, which closes the bypass mux, and the
timer does not follow the synchronizer's clear arc. So the top's bound
to the ``egressN_tvalid`` outputs matches no path in the top's own
timing, and the pin still reaches slice 3's pin 1,122 ps after it falls.
So ``egress3_tvalid`` and ``egress7_tvalid`` can still stay high on the
second edge, as before. The view's check at the slice pin counts the
slice's clock latency (required 1,425.1 ps), which is why a 1,111 ps
bound passes there. The flat timing across both levels, which times the
pin to slice 3's synchronizer directly, needs both final layouts and was
not run. A budget for the wire from the pin to each slice's reset pin
(one cycle less the slice's own pin-to-``egress_tvalid`` delay) would
bound it at the top; it is not written yet.

3. Rebuild
==========

``make -j2 slice-route top-route``, then ``make slice-gds
slice-final-views`` (still running at the end of the run). Stage times (``flow/stage.sh``) were about half of
run 29's:

.. table:: Stage times, run 30 (seconds)

   ====================  ======  =====
   Stage                 Slice   Top
   ====================  ======  =====
   synthesis             47      9
   floorplan and grid    92      39
   placement             262     298
   tree                  502     295
   global route          746     463
   detailed route        6,532   4,013
   ====================  ======  =====

The slice grew from 64,470 to 70,400 cells at global route (58.9%
utilization against 56.5%): the wake ticks and their compare add seven
flops a queue pair, and synthesis gave 64,286 cells. Its route ended
after two rounds at 14,547 router violations (55,434 after the first),
setup +7.6 ps and hold -64.6 ps in the flow's timing. The top's one
round left 40,520 violations, setup -1.2 ps and hold -93.0 ps.

4. Slice ECO passes
===================

The slice's first ECO pass (``8_eco``, 2,316 s) inserted 103 hold buffers
and met setup (+0.1 ps) and hold (+10.0 ps) on the global route's
estimate of its 299 rerouted nets; after its router round it read setup
-84.0 ps and hold +9.1 ps (flow timing, extracted), with 17,189 router
violations. Without propagated clocks the worst path is the MBIST
compare into ``u_mbist.ctx_error_reg`` (an OR4x1 behind a 24-load
fan-out buffer). The second pass (``9_eco``) repaired to -39.6 ps on
the first pass's extraction, touched 30 cells and 67 nets, and its two
router rounds (3,222 s) left 16,142 violations (17,681 after the first),
with setup -23.9 ps and hold +9.4 ps after routing. The polish stage
started without DRT-1231 on that database; its first round, which keeps
the wires and finds the violations, read 16,142 in 1,455 s. Its rounds
over the tiles with violations, the GDS and the final views were still
running when this record was committed.

5. Polish probe on the top's route database
===========================================

``flow/route_polish.tcl`` of commit 84f60ca ran from the top's
``7_final.odb`` (40,520 violations) at six threads, beside the slice's
stages, in a folder of its own:

- Start 1 stopped with DRT-1231 on a D pin this time,
  ``u_rdreq_arb.g_slice[2].main_request[25]_reg/D``, whose net's wires
  were taken up.
- Start 2 stopped on ``u_rdreq_arb.g_slice[6].in_request[90]_reg/SI``,
  as in run 29, and the wires of all 9,157 nets into scan inputs were
  taken up.
- Start 3 got through. Its first round, which routes the nets without
  wires from their guides and keeps the rest, took 2,666 s and ended at
  63,833 violations. Its second round, over the tiles with violations,
  had reached 62,420 when the probe was stopped to free the cores.

So taking up every scan net costs far more violations than the polish
rounds can remove at the top's density. The stage is not yet worth its
time on the top's route database; whether it helps on an ECO pass's
database, where few nets lack wires, is still to be seen in the slice's
chain.
