.. ---------------------------------------------------------------
.. integration.rst  chip integration notes for Cloudberry-TXS
.. ---------------------------------------------------------------

=====================================
Cloudberry-TXS Integration Notes
=====================================

1. Block
========

``txs_top`` is delivered as one hardened block that contains eight placed
copies of the hardened slice ``txs_slice``, each serving 128 queue pairs.
The block is 1,118.776 x 421.56 um, and each slice 265.194 x 138.78 um. It
connects to the host interface and the configuration source on its west
edge, to the egress arbiter of port 0 on its north edge (slices 0 to 3) and
to that of port 1 on its south edge (slices 4 to 7). Ports, formats and
ordering rules are given in the interface specification and are not repeated
here.

2. Clocks and resets
====================

``clk_core`` (900 MHz) enters on the north edge, in the channel between
slices 1 and 2 (x = 559.4 um). ``clk_cfg`` (250 MHz) enters on the west
edge and is asynchronous to ``clk_core``. The block's I/O budgets count from
the mean clock arrival at its registers, so the chip's clock tree must
deliver ``clk_core`` to the block's partners with the same insertion delay
as to the block's own registers (595 ps at most).

Each stream's partner must be reset with the same domain as the block's side
of the stream, as listed in the following table.

.. table:: Partners and their reset

   ======================================  ===============  ==================================================
   Partner                                 Reset            Reason
   ======================================  ===============  ==================================================
   egress arbiters of ports 0 and 1        ``rst_core_n``   a core reset cuts a packet without ``tlast``
   host doorbell, rate and read logic      ``rst_core_n``   credits and outstanding requests restart empty
   configuration source                    ``rst_cfg_n``    a configuration reset discards a packet in progress
   ======================================  ===============  ==================================================

Both resets may be asserted asynchronously, and their release passes
synchronizers inside the block. ``rst_core_n`` must be held low for at
least four cycles of a running ``clk_core``, because the spine's column
registers enter reset up to three cycles after the slices. A shorter pulse
can let a doorbell or register write that was already in the spine reach a
slice that has left reset.

A core reset drops any packet in flight on egress, and the egress arbiter
must discard the partial packet and release its grant. After a core reset
the block issues no read request for ``quiet_cycles`` cycles (1,024 after
reset), which must exceed the host's longest completion latency. A core
reset also clears every queue pair's configured bit and producer index.
Software must therefore commit every queue pair's configuration again and
ring a doorbell with the absolute producer index, in either order. The
header registers and the destination table keep no reset value and must be
written again after power-up.

3. Host interface
=================

The completion bus has no ready. Every beat offered is taken, one a cycle,
and a beat for a line that is not waiting is discarded. The host must
return the beats of each request exactly once and in increasing beat order,
because a slice starts a packet as soon as its last line has arrived. The
host must accept at most one read request a cycle.

The host's round trip sets the rates that the block reaches. The bounds are
derived in the specification (section 5) at the slice pins, and the spine
adds up to 10 cycles between the host pins and the slices of column 3 (5 on
the request path and 5 on the completion path). They are listed at the host
pins in the following table.

.. table:: Host round trip for the stated rates

   ===============================================  ==============================  =====================
   Case                                             Rate                            Round trip (cycles)
   ===============================================  ==============================  =====================
   One slice, 4,096-byte packets                    1,000 words per kilocycle       about 60
   One slice, short packets (36 bytes at most)      333 packets per kilocycle       about 170
   Eight slices, short packets                      1,000 packets per kilocycle     about 490
   ===============================================  ==============================  =====================

The 4,096-byte case also needs each request's beats to arrive at three in
every four cycles. The beats of one request at a time at one beat in four
give only about 620 words per kilocycle, and a run of *n* back-to-back beats
to one slice costs that slice *n* - 4 cycles. The round trip is counted from
the cycle in which the host takes a request on ``host_rdreq_*`` to the first
beat of that request on ``host_cpl_*``. These figures are estimates until
the testbenches measure them.

4. Physical integration
=======================

4.1 Pins and layers
-------------------

The pin sides are listed in the following table.

.. table:: Pin sides

   ================================================  =============  ============================================
   Ports                                             Edge           Position
   ================================================  =============  ============================================
   ``host_*``, ``cfg_*``, resets, ``clk_cfg``, test  west           y 119.9 to 280.3 um, M4
   ``clk_core``                                      north          channel between slices 1 and 2
   ``egress0_*`` to ``egress3_*``                    north          above the builder channel of each slice
   ``egress4_*`` to ``egress7_*``                    south          below the builder channel of each slice
   ================================================  =============  ============================================

The block uses M1 to M7 for signals and M8 and M9 for its power grid over the
whole die, so the chip routes no signal over it.

4.2 Bumps and monitor
---------------------

Each rail has its own bump array at 50 um pitch over the whole block, and
the two arrays together are centred on it. VDD bumps sit at
x = 21.888 + 50i (i = 0 to 21) and y = 23.28 + 50j (j = 0 to 7) um from the
block origin, and VSS bumps 25 um further in x and y. Each bump feeds the M9
straps of its rail under its 16 um pad. The block is signed off with these
points as its supply sources, so the chip's bumps must land on them.

The chip's voltage and temperature monitor is placed in the keep-out of 20
um in x by 30 um in y centred at (505.1, 210.8) um. It lies on the spine's
centre line, in line with the builder channels of slices 1 and 5. The
keep-out has no cells and no wires on M1 to M7. The two bump sites of each
rail nearest it belong to the monitor's own supply and are not connected to
the block's grid. They are the VDD sites at (471.888, 223.28) and (521.888,
223.28) um and the VSS sites at (496.888, 198.28) and (496.888, 248.28) um.

The estimated virus power is 530 mW (57 mW a slice and 70 mW for the spine),
about 760 mA a rail at 0.70 V. The block's static drop is at most 2.4% of the
supply at that power, or 3% at 1.25 times.

5. Test
=======

5.1 Scan
--------

Scan uses nine chains, shifted at 100 MHz with ``test_mode`` at 1 and
``scan_en`` at 1. Capture takes one functional clock with ``scan_en`` at 0.
In ``test_mode`` the reset pins drive the block's resets directly, so they
must be held high during shift and capture. The chain order is listed in the
following table.

.. table:: Scan chains

   ======  ======================================================================  ============
   Chain   Order from ``scan_in`` to ``scan_out``                                  Clock
   ======  ======================================================================  ============
   0 to 7  chain *i* of slices 0, 1, 2, 3, 7, 6, 5, 4, then spine segment *i*      ``clk_core``
   8       ``clk_cfg`` flops of the configuration decoder                          ``clk_cfg``
   ======  ======================================================================  ============

The reset synchronizer flops are not on any chain.

5.2 Memory BIST
---------------

Memory BIST runs with ``mbist_en`` held at 1, ``test_mode`` and ``scan_en``
at 0 and both clocks at their functional frequencies. No host or
configuration traffic may be offered during the run. A rising edge on
``mbist_start`` starts March C- on all 48 memories. The start reaches
slice column *c* *c* cycles after column 0 and clears the previous done and
fail. ``mbist_done`` and ``mbist_fail`` are masked for 16 cycles after the
start edge. ``mbist_done`` rises about 2,576 cycles after the edge on the
pin, and ``mbist_fail`` is then valid and stays set until the next start.
Setting ``mbist_en`` to 0 aborts a run. BIST overwrites the context and
token memories, so ``mbist_en`` must return to 0 and a core reset must
follow before functional use.

6. Hand-off views
=================

The ``make`` targets of the repository build the views in the following
table. By default the slice's netlist, DEF, GDS and final Liberty views
are built from its second ECO pass (``9_eco``; ``SLICE_FINAL_FROM``), and
its SPEF is that pass's extraction (``9_eco.spef``). The top's netlist, DEF
and GDS are built from its threshold-voltage hold stage (``11_hold``), which
reads the top's second ECO pass (``9_eco``; ``TOP_HOLD_FROM``) and changes no
wire, so the top's SPEF is that of its second ECO pass (``9_eco.spef``).
The router polish stage (``10_polish``) is in neither chain.

.. table:: Hand-off views

   ========  ===================================================================  =========================================================  ==================================
   View      Slice (stage it is built from)                                        Top (stage it is built from)                               Target
   ========  ===================================================================  =========================================================  ==================================
   Netlist   ``build/txs_slice/final.v`` (``9_eco``)                              ``build/txs_top/final.v`` (``11_hold``)                    ``slice-gds``, ``top-gds``
   DEF       ``build/txs_slice/7_final.def`` (``9_eco``)                          ``build/txs_top/7_final.def`` (``11_hold``)                ``slice-gds``, ``top-gds``
   GDS       ``build/txs_slice/final.gds`` (``9_eco``)                            ``build/txs_top/final.gds`` (``11_hold``)                  ``slice-gds``, ``top-gds``
   SPEF      ``build/txs_slice/9_eco.spef`` (``9_eco``)                           ``build/txs_top/9_eco.spef`` (``9_eco``, as ``11_hold``)   ``slice-eco2``, ``top-eco2``
   LEF       ``build/txs_slice/views/txs_slice.lef`` (``6_groute``)               not built                                                  ``slice-views``
   Liberty   ``build/txs_slice/views_final/txs_slice_CORNER.lib`` (``9_eco``)     not built                                                  ``slice-final-views``
   SDC       ``constraints/txs_slice_MODE.sdc``                                   ``constraints/txs_top_MODE.sdc``                           in the source
   ========  ===================================================================  =========================================================  ==================================

CORNER is ``slow``, ``fast`` or ``typical``, and MODE is ``func``,
``shift`` or ``mbist``. The LEF abstract is written from the globally
routed slice. Each Liberty view is written in a session of its own corner
from a copy of the SDC without the clock port's driving cell. Figures that
rest on the SRAM macros' typical-only models are estimates.
