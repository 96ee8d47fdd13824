.. ---------------------------------------------------------------
.. 08_sched_paths.rst  scheduler long paths shortened in the RTL
.. ---------------------------------------------------------------

=======================================
Run 08: Scheduler Long Paths in the RTL
=======================================

1. Result
=========

After run 07 the longest paths of the synthesized slice were the segment
address of the scheduler (``seg_addr`` at 864 ps and
``u_sched_pipe.descriptor_tail`` at 843 ps), and the picker's
``turn_over`` had missed by about 40 ps in an earlier placement. All three
were shortened without a change of frame timing, forwarding or write-back.
The worst register-to-register arrival of the slice dropped from 864 ps to
764 ps, now at the refill product ``u_sched_pipe.wb_refill``. The slice
testbench passes every run with the same figures as before.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 53 s
   figures: bench_tx_words_per_kcycle=1000 ... bench_cycles=7969 bench_tx_packets_per_kcycle=333

2. Cause and fix
================

The second update cycle added ``sq_base[17:0]`` to bits 29:12 of the
message offset and then selected the base or the base plus one above
address bit 29. Yosys folds that select into an add of the carry, so the
path was an 18-bit ripple followed by an 18-bit increment chain, from the
state register (``ctx_wdata``) to the head and tail of the descriptor queue.

.. code-block:: text

   ctx_wdata[9]_reg/QN        74.67 ps
   ... 9 x MAJx2              415.73 ps
   ... 7 x OR3x1              757.61 ps
   seg_addr[47]_reg/D         869.05 ps (first split, increment still in the cycle)

The context register holds the merged state from S1 to the end of the
second update cycle, so the add is now split over the two update cycles.
The first cycle (S2) adds the low nine bits above the 4 KB page and
registers the incremented upper base. The second cycle adds the middle
nine bits with the registered carry and selects between two registers
above bit 29. The address enters the descriptor queue in the same cycle as
before.

The picker read the holder's weight through a 128-way binary multiplexer
whose select bits fanned out from the holder flops to every weight bit.
The holder is now also kept as two one-hot registers (high and low nibble),
loaded with it, and the weight is read through AND-OR trees as in
``txs_qp_state``. The holder copy is no longer needed and was removed. The
turn counter compared the pick with the holder after the bit search. It now
tests the holder's bit as the lowest one in the chosen group, beside the
search.

3. Figures
==========

The netlists were synthesized with ``flow/1_synth.tcl`` at the RTL default
``NUM_QP`` and timed with OpenSTA as in run 07 (slow corner, LVT Liberty,
ideal clock, 33 ps uncertainty, 5% late derate, no wire load). The worst
arrival at each endpoint group is given in the following table.

.. table:: Arrival before and after the change (synthesized netlist)

   ====================================  ==========  ==========
   Endpoint                              Before      After
   ====================================  ==========  ==========
   ``seg_addr``                          864 ps      535 ps
   ``u_sched_pipe.descriptor_tail``      843 ps      512 ps
   ``u_sched_pipe.wb_addr_low``          new         581 ps
   ``u_picker.turn_over``                554 ps      434 ps
   ``u_picker.turn_count``               747 ps      539 ps
   ``u_picker.holder_low``               new         708 ps
   worst of the slice                    864 ps      764 ps
   ====================================  ==========  ==========

The slice has 36 more flops (15,930) and 148 fewer cells (58,957), and its
standard cells grew by 12 um2 to 8,684 um2 before scan. ``verilator
--lint-only -Wall`` on the slice gives the same three warnings as before.

4. Not checked
==============

The flow was not run past synthesis, so the placed slack of these paths,
including the earlier ``turn_over`` miss, is still to be measured.
