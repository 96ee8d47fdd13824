.. ---------------------------------------------------------------
.. 32_wake_names_core.rst  wake registers by queue pair, taller slice core
.. ---------------------------------------------------------------

=====================================================================
Run 32: Wake Registers by Queue Pair and a Taller Slice Core
=====================================================================

Run 32 lays both levels out again from synthesis with the sources of
commit e305834, which change the laid-out design in two ways, and reads
the figures that run 31 failed on: the slice's rtl check and its
utilization band. Its rows in ``runs.csv`` are 32a onwards. The run
continued in run 31's build folder on the same machine; every stage from
synthesis on ran again, since its inputs' content changed.

1. What changed
===============

- ``txs_qp_state``: each queue pair's 6-bit wake tick is a register
  declared inside its generate block (``g_wake[q].wake_q``), in place of
  the unpacked array ``wake[NUM_QP]``. Synthesis named the array's 768
  flops as two 384-bit rows, ``wake[0][0..383]`` and ``wake[1][0..383]``,
  and sign-off's rtl check, which pairs registers by name, met another
  queue pair's bits (run 31: 82 of 17,120 registers differ). The new
  synthesis names every bit ``u_qp_state.g_wake[q].wake_q[b]_reg``
  (768 of them). The logic is the same.
- The slice's core is 530 rows of 4,871 sites (263.034 x 143.1 um, die
  265.194 x 145.26 um) instead of 486 rows. At 486 rows the routed
  slice read 58.94% (run 31) against 54% within 3 points; 530 rows give
  9% more area. The width is kept, so the spine and the slices' pin rows
  keep their length, and the top's die becomes 1,118.776 x 434.52 um
  from its floorplan script. The bank gap grows from 37.6 to 49.5 um.
- The top's bump and feed points (``signoff/txs_top.bumps.toml``,
  ``signoff/txs_slice.feeds.toml``) were written again from the new top
  grid (``3_pdn.odb``) by ``signoff/bumps.tcl`` and ``feeds.tcl``: VDD
  rows from y 29.76 um, 22 by 8 sites a rail as before, the monitor's
  keep-out centred at (505.1, 217.3) um.

2. Slice
========

Synthesis took 53 s: 63,960 cells (64,286 before), 16,907 flops, 317
clock gates, 9,548 um2 of standard cells.

.. table:: Slice stages, run 32 (against run 30 on the 486-row core)

   ============  =======  ===========  ==========  ===========  ============
   Stage         Cells    Setup (ps)   Hold (ps)   Util (%)     Run 30 util
   ============  =======  ===========  ==========  ===========  ============
   place         62,732   -41.8        -10.0       50.4         55.0
   cts           69,503   +15.8        +1.7        53.9         58.7
   global route  69,687   -5.4         +5.1        54.0         58.9
   ============  =======  ===========  ==========  ===========  ============

Global route had no overflow. At placement the worst path is the BIST
data register into bank 0's write data, whose last NAND2 drove 35 fF
of wire (-41.8 ps); the tree stage's repair met it.

Sign-off's rtl check, run alone (``--only rtl``, its own ``--out``, one
job) on a copy of the globally routed slice whose colliding net names
were renamed as the GDS stage does, passed 7 of 7 items in 323 s
(compared with ``scan_en`` at 0; 24 of 52,485 compare points rest on
20,000 random cycles). The wake ticks no longer pair wrongly.
