.. ---------------------------------------------------------------
.. 07_slice_rtl_paths.rst  slice long paths shortened in the RTL
.. ---------------------------------------------------------------

=======================================
Run 07: Slice Long Paths in the RTL
=======================================

1. Result
=========

The placement of run 05 missed setup by 332 ps in ``u_fetch`` and by 308 ps
from the aligner into the ICRC term stage. Both paths were shortened in the
RTL without a change of latency, and so was the IPv4 checksum adder in
``u_hdr_gen``. The slice testbench passes every run with the same figures
and the same steady-state window as before the change.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 57 s
   figures: bench_tx_words_per_kcycle=1000 ... bench_cycles=7969 bench_tx_packets_per_kcycle=333

2. Cause and fix
================

The pop decision of the descriptor queue read the head through the 4:1
queue mux, compared its line count with ``free_lines`` and then drove the
subtract into ``free_lines`` and the increment of ``packet_count``. The
head descriptor is now kept in its own register, loaded with the entry that
will be at the head after this cycle's push and pop, so the compare starts
from flops. The compare is the borrow of ``free_lines - head.lines``, and
both outcomes of the pop are summed ahead, so the pop only selects.
``packet_count`` is gone. The table pointers carry a wrap bit and give
empty and full directly, which also takes the staging lookup
(``line_pending``) off a counter path.

In the aligner, the merge compared the byte index with ``rotate_shift`` and
``rotate_zero`` after the fine rotation, in the same cycle as the CRC term
tree. The byte sources (current word or previous word) are now decoded from
``seq_shift`` and ``seq_zero`` before the rotate register, and the merge is
a single AND-OR level. Duplicate select flops were tried as well, but Yosys
merges flops with equal inputs and the floorplan stage rebuilds the fanout
trees (run 04), so none are kept.

The IPv4 header sum added eight 16-bit words in one cycle. The five words
that come from constants and configuration are now summed as the packet
loads, from the same ``cfg_`` values that the packet stage captures.

3. Figures
==========

The paths were timed on the synthesized netlist with OpenSTA at the slow
corner (LVT Liberty, ideal clock, 33 ps uncertainty, 5% late derate, no wire
load). Placement adds about 30%, so a path with more than about 830 ps of
arrival here is at risk. The worst arrival at each endpoint group is given
in the following table.

.. table:: Arrival before and after the change (synthesized netlist)

   ===================================  ===============  ===============
   Endpoint                             Before           After
   ===================================  ===============  ===============
   ``u_fetch.free_lines``               688 ps, 24 cells 546 ps, 18 cells
   ``u_fetch.packet_count``             753 ps, 24 cells removed
   ``u_fetch.table_read``               644 ps, 19 cells 638 ps, 19 cells
   ``u_icrc.term_q``                    784 ps, 22 cells 676 ps, 19 cells
   ``u_hdr_gen.packet_sum``             869 ps, 22 cells 718 ps, 19 cells
   ===================================  ===============  ===============

The slice grew by 167 flops, most of them the head register (98) and the
aligner's byte sources (64), and its standard cells grew by 96 um2 to 8,672
um2 before scan.

4. Not checked
==============

The flow was not run past synthesis, so the placed slack of these paths is
still to be measured. The longest paths of the synthesized slice are now in
the scheduler, outside these units: ``seg_addr`` at 864 ps and
``u_sched_pipe.descriptor_tail`` at 843 ps, both above the 830 ps mark.
