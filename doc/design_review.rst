.. ---------------------------------------------------------------
.. design_review.rst  design review findings and their cover
.. ---------------------------------------------------------------

===============================
Cloudberry-TXS Design Review
===============================

1. Review of the plan
=====================

The plan was reviewed against the requirements alone, independently of its
writing, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Each fault is listed in the
following table with its failing case, its severity, the fix that the design
now carries and the run that covers it. Bench runs are named as the bench
names them (slice or top, then its ``+test=`` name), and the pipeline model
is the Murphi model of the scheduler frame. No requirement was eased.

.. table:: Findings of the plan review

   ====  ======================================  ========  ==========================================  ==========================
   No.   Failing case                            Severity  Fix                                         Covered by
   ====  ======================================  ========  ==========================================  ==========================
   R1    With ``egress_tready`` registered at    high      The ready inputs (``egress_tready``,        slice ``test=ready``;
         the pin, a ready that falls at cycle              ``rdreq_ready``) are the only unregistered  slice timing of the ready
         t is seen at t+1, so a word is lost               slice inputs and drive only the enable of   inputs
         and the next one is taken twice.                  a two-entry output skid buffer.
   R2    A 4,096-byte segment starting at byte   high      The beat field has 6 bits and a segment     slice ``test=offsets``
         64 of a line covers 33 lines. Beat 32             may cover 33 lines. The round-trip bounds
         wraps to 0 in a 5-bit field, the                  were derived again.
         first line is overwritten and egress
         stops.
   R3    Sixteen tags at a 200-cycle round trip  high      Requests are tagged by their first line     slice ``test=short``
         carry 80 short packets per kilocycle,             (64 outstanding a slice, 9-bit host tag).
         not 333.                                          The top's short-packet rate is one packet
                                                           a cycle, set by the host.
   R4    A beat writes all four banks, so a      high      A one-word queue a bank, and a full queue   slice ``test=burst``;
         32-beat burst leaves 8 words a bank               stalls the read. The full-rate condition    slice ``test=workload``
         (3,056 um2 of queues), while a                    and the rate under a burst are stated, and
         shallow queue stalls the builder.                 the flops are in the area estimate.
   R5    A maintenance read-modify-write         high      Every frame carries one operation through   pipeline model;
         straddles a pick's write-back, so a               the same read, merge, update and            slice ``test=maintenance``
         PSN is sent twice or a register write             write-back stages. Doorbells write flops
         is lost.                                          and need no RAM access.
   R6    After a core reset, beats of old        high      No read for ``quiet_cycles`` (reset value   slice ``test=reset``
         requests land in reused tags and a                1,024) after a core reset, and beats whose
         packet carries another message's                  line is not waiting are discarded.
         payload with a valid ICRC.
   R7    With ``test_mode`` on the clock gates'  high      The gates' test enable is ``scan_en``.      timing in ``shift`` at
         test enable, shift passes no clock                ``shift`` holds only ``test_mode`` and      both levels; scan shift
         through a gate, and ``scan_en`` held              leaves ``scan_en`` free with an input       simulation
         constant leaves shift-to-capture                  delay. The flow repairs with both free.
         untimed.
   R8    A ready still high when the reset       medium    Every ready, credit and valid output is     slice ``test=reset``;
         falls completes a handshake while the             gated by its domain's synchronized reset,   top ``test=core_reset``;
         logic behind it resets.                           which asserts asynchronously, with a        top ``test=cfg_reset``
                                                           bounded reset-to-output path.
   R9    A core reset in mid-packet drops        medium    Each stream's partner is reset with the     top ``test=cfg_reset``;
         ``tvalid`` without ``tlast``, and a               same domain. The decoder checks a header    integration notes
         decoder reset after a header word                 code and length and discards a malformed
         makes a data word a header.                       packet up to its ``tlast``.
   R10   With VDD and VSS alternating on one     high      Each rail has its own 50 um array, VSS      ir at both levels;
         50 um array, each VDD bump carries                offset by 25 um. The limit is shared as     hierarchical IR script
         12.2 mW and the top alone drops about             0.5% slice and 1.9% top at virus power,
         4.0%.                                             and M8 and M9 are sized from the slice
                                                           density.
   R11   The completion bus switches 1,024       medium    The spine is budgeted at 70 mW, and a       top power and ir on
         wires of about 250 fF on every beat,              column's register loads only for beats      top ``test=workload``
         46 to 56 mW, more than the whole spine            addressed to it or beyond.
         budget of 25 mW.
   R12   Stacked on the short edge, the context  medium    The context RAM is flush with the west and  floorplan check script;
         and token RAMs need 126 um of a 108 um            south edges, the token RAM flush with the   placed slice picture
         slice. Side by side, the context RAM's            north edge about 20 um east, both with
         pins face the token RAM's back.                   pins east.
   R13   From a west-edge clock pin the          medium    ``clk_core`` enters on the north edge       clock insertion and skew
         farthest slice pin is at least 860 um             between slices 1 and 2 (about 680 um to     script; flat timing
         of route, about 326 ps against a                  the farthest slice pin). The banks take     script
         300 ps share.                                     an early tap instead of hold buffers.
   ====  ======================================  ========  ==========================================  ==========================

2. Second review
================

A second review of the plan found the four further faults in the following
table.

.. table:: Findings of the second review

   ====  ======================================  ========  ==========================================  ==========================
   No.   Failing case                            Severity  Fix                                         Covered by
   ====  ======================================  ========  ==========================================  ==========================
   S1    The top's IR run took every slice's     high      Each slice counts with the power of the     slice ``test=workload``;
         current from the top bench, where                 slice bench's full-rate virus run, which    ir at the top;
         eight slices share one completion bus             is the sign-off default for a hardened      hierarchical IR script
         and send about 508 words per                      block. The top bench's activity is used
         kilocycle each, half the full rate.               for the spine alone.
         The slices' drop was understated.
   S2    A queue pair that ran out of tokens     high      A failed check sets ``throttled``, which    slice ``test=throttle``;
         was never made eligible again, and                removes it from the pick until the tick     top ``test=starve``;
         keeping it eligible wastes frames on              at which its refill covers the shortfall,   pipeline model
         failed checks.                                    or a commit or rate update. The bucket
                                                           refills from the elapsed time, with two
                                                           age bits that make the 10-bit stamp safe
                                                           across its wrap.
   S3    The block had no way to learn a         high      Every queue pair has a ring of fixed-size   slice ``test=workload``;
         message's address or length.                      slots (``sq_base``, ``sq_log2``,            slice ``test=offsets``;
                                                           ``slot_log2``, ``msg_len`` in the           slice ``test=config``
                                                           context). Variable lengths remain a stated
                                                           limitation.
   S4    After a core reset the context RAM      high      A ``configured`` bit, cleared by a core     slice ``test=reset``;
         keeps the old consumer index, and the             reset and set when the queue pair's whole   slice ``test=config``;
         first doorbell can send thousands of              context reaches the RAM, is needed for      slice ``test=doorbell``
         stale messages.                                   eligibility. Doorbells before it stay
                                                           pending.
   ====  ======================================  ========  ==========================================  ==========================

3. Findings of the unit work
============================

A datapath unit test at a 64-cycle host latency found the fault in the
following table in the plan's full-rate condition.

.. table:: Findings of the unit work

   ====  ======================================  ========  ==========================================  ==========================
   No.   Failing case                            Severity  Fix                                         Covered by
   ====  ======================================  ========  ==========================================  ==========================
   U1    The plan asks only that a slice's       high      The specification states the full-rate      slice ``test=workload``
         beats average one in four cycles. At              condition as each request's beats at three  (beats at three in four);
         4,096-byte MTU a segment's 33 beats               in every four cycles and a round trip of    slice ``test=burst``
         then take 129 cycles, longer than the             up to about 70 cycles at the slice pins,
         130-word packet less the slice's own              and gives the rates at one beat in four
         latency, so the slice sends about 630             and under back-to-back bursts.
         words per kilocycle (626 measured),
         not 1,000.
   ====  ======================================  ========  ==========================================  ==========================

4. Findings of the layout
=========================

The first global routes of the slice found the fault in the following table
in the plan's pin order.

.. table:: Findings of the layout

   ====  ======================================  ========  ==========================================  ==========================
   No.   Failing case                            Severity  Fix                                         Covered by
   ====  ======================================  ========  ==========================================  ==========================
   L1    With the 1,038 ``cpl_`` pins under the  high      No ``cpl_`` pin stands under a macro.       floorplan check script
         south staging banks, which are flush              They fill the south edge from the test      (``pins_clear``);
         with the south edge, every wire must              pins to the west bank column on both        slice global route
         escape along the 1 um core margin.                sides of the clock pin, which stays at
         Global route overflowed 6,085 gcell               the centre, and the rest go to the
         edges there, under the banks, while               builder channel.
         the whole slice used 32% of its
         tracks.
   ====  ======================================  ========  ==========================================  ==========================
