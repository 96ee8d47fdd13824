.. ---------------------------------------------------------------
.. interface.rst  ports, formats and registers of Cloudberry-TXS
.. ---------------------------------------------------------------

=========================================
Cloudberry-TXS Interface Specification
=========================================

1. Conventions
==============

All ports are active high except the resets (``rst_core_n``, ``rst_cfg_n``),
which are active low. Every bus carries its least significant byte in bits
[7:0], and byte *i* of a packet, line or word is in bits [8i+7:8i]. A
valid/ready interface transfers in each cycle in which both are 1 at the
rising edge of its clock. A credit interface returns one credit for every
entry that the receiver has taken out of its queue, as a one-cycle pulse.
A valid output keeps its data and stays 1 until its transfer, unless its
domain is reset.

Every ready, credit and valid output is 0 while its clock domain is in
reset, because it is gated by the domain's synchronized reset, which asserts
asynchronously. The path from the reset pin to the output is bounded to one
cycle of the domain's clock at both levels (section 9), so the output is 0
at every clock edge from the first after the pin falls. Every partner of
such a port is reset from the same pin (integration notes). An output
becomes 1 at the earliest in the first cycle after the synchronized reset is
released. No port accepts a transfer while the logic behind it is in reset.

2. Top ports (``txs_top``)
==========================

The ports of the top are listed in the following table, grouped by
interface. Inputs and outputs on ``clk_core`` are timed against the budgets
of section 9.

.. table:: Top ports

   ===========================  =====  =====  ========  =============================================
   Port                         Dir    Width  Clock     Function
   ===========================  =====  =====  ========  =============================================
   ``clk_core``                 in     1      --        core clock, 900 MHz
   ``rst_core_n``               in     1      async     core reset
   ``clk_cfg``                  in     1      --        configuration clock, 250 MHz
   ``rst_cfg_n``                in     1      async     configuration reset
   ``host_db_valid``            in     1      core      doorbell valid
   ``host_db_ready``            out    1      core      doorbell ready
   ``host_db_data``             in     64     core      doorbell (section 4.1)
   ``host_rate_valid``          in     1      core      rate update valid
   ``host_rate_ready``          out    1      core      rate update ready
   ``host_rate_data``           in     64     core      rate update (section 4.2)
   ``host_rdreq_valid``         out    1      core      read request valid
   ``host_rdreq_ready``         in     1      core      read request ready
   ``host_rdreq_addr``          out    48     core      byte address of the segment
   ``host_rdreq_len``           out    13     core      length in bytes, 1 to 4,096
   ``host_rdreq_tag``           out    9      core      {slice[2:0], first line[5:0]}
   ``host_cpl_valid``           in     1      core      completion beat valid (no ready)
   ``host_cpl_data``            in     1024   core      one 128-byte line
   ``host_cpl_tag``             in     9      core      tag of the request
   ``host_cpl_beat``            in     6      core      beat number within the request
   ``host_cpl_last``            in     1      core      last beat of the request
   ``egressN_tdata``            out    256    core      stream of slice N (N = 0 to 7)
   ``egressN_tkeep``            out    32     core      byte enables
   ``egressN_tlast``            out    1      core      last word of a packet
   ``egressN_tvalid``           out    1      core      word valid
   ``egressN_tready``           in     1      core      egress arbiter ready
   ``cfg_tdata``                in     32     cfg       configuration stream
   ``cfg_tvalid``               in     1      cfg       configuration word valid
   ``cfg_tready``               out    1      cfg       configuration ready
   ``cfg_tlast``                in     1      cfg       last word of a configuration packet
   ``test_mode``                in     1      static    scan test mode
   ``scan_en``                  in     1      core/cfg  scan shift enable
   ``scan_in``                  in     9      core/cfg  chain inputs; chain 8 is the ``clk_cfg`` chain
   ``scan_out``                 out    9      core/cfg  chain outputs
   ``mbist_en``                 in     1      static    memory BIST mode
   ``mbist_start``              in     1      core      start March C- on every slice (rising edge)
   ``mbist_done``               out    1      core      every slice has finished
   ``mbist_fail``               out    1      core      some slice found a miscompare
   ===========================  =====  =====  ========  =============================================

3. Slice ports (``txs_slice``)
==============================

The slice is placed eight times. Every input is registered near its pin and
every output comes from a flip-flop, except ``egress_tready`` and
``rdreq_ready``, which drive only the enable of a two-entry output skid
buffer.

.. table:: Slice ports

   ======================  =====  =====  ==============================================================
   Port                    Dir    Width  Function
   ======================  =====  =====  ==============================================================
   ``clk_core``            in     1      core clock
   ``rst_core_n``          in     1      core reset, raw; the slice has its own synchronizer
   ``db_valid``            in     1      doorbell valid, one entry of the doorbell queue
   ``db_data``             in     64     doorbell (section 4.1)
   ``db_credit``           out    1      one doorbell queue entry freed
   ``rate_valid``          in     1      rate update valid
   ``rate_data``           in     64     rate update (section 4.2)
   ``rate_credit``         out    1      one rate queue entry freed
   ``csr_valid``           in     1      register write valid
   ``csr_addr``            in     16     register address (section 6)
   ``csr_data``            in     32     register data
   ``csr_credit``          out    1      one register write queue entry freed
   ``rdreq_valid``         out    1      read request valid
   ``rdreq_ready``         in     1      read request ready (unregistered)
   ``rdreq_addr``          out    48     byte address of the segment
   ``rdreq_len``           out    13     length in bytes, 1 to 4,096
   ``rdreq_line``          out    6      first staging line, the slice's part of the tag
   ``cpl_valid``           in     1      completion beat for this slice
   ``cpl_data``            in     1024   one 128-byte line
   ``cpl_line``            in     6      first line of the request (tag[5:0])
   ``cpl_beat``            in     6      beat number within the request
   ``cpl_last``            in     1      last beat of the request
   ``egress_tdata``        out    256    packet word
   ``egress_tkeep``        out    32     byte enables
   ``egress_tlast``        out    1      last word of the packet
   ``egress_tvalid``       out    1      word valid
   ``egress_tready``       in     1      ready (unregistered)
   ``test_mode``           in     1      scan test mode
   ``scan_en``             in     1      scan shift enable, also the clock gates' test enable
   ``scan_in``             in     8      chain inputs
   ``scan_out``            out    8      chain outputs, tied low in RTL and stitched by the flow
   ``mbist_en``            in     1      memory BIST mode
   ``mbist_start``         in     1      start March C- (rising edge, registered)
   ``mbist_done``          out    1      all six memories tested
   ``mbist_fail``          out    1      a miscompare was seen
   ======================  =====  =====  ==============================================================

The doorbell, rate and register write queues of a slice are four entries
deep. The sender starts with four credits for each queue after a core reset.
Every register that carries a credit pulse between a slice and the spine is
reset with ``rst_core_n`` together with the spine's credit counters.

4. Host messages
================

4.1 Doorbell
------------

A doorbell names a queue pair and gives its new send-queue producer index.
It is written straight into the queue pair's flip-flops and sets its active
bit. The top clears the reserved bits of doorbells and rate updates, so they
reach the slices as zero.

.. table:: Doorbell format

   =======  ===================  ================================================
   Bits     Field                Meaning
   =======  ===================  ================================================
   10:0     ``qpn``              queue pair; [10:8] slice, [7:0] local queue pair
   15:11    reserved
   31:16    ``producer_index``   send-queue producer index, modulo 65,536
   63:32    reserved
   =======  ===================  ================================================

``NUM_QP`` is 128. A doorbell, rate update, commit or weight write whose
local queue pair is from 128 to 255 is discarded, and its credit is
returned.

4.2 Rate update
---------------

A rate update is a maintenance operation of the scheduler: it takes one
scheduler frame and reads, updates and writes back the queue pair's
context and token bucket.

.. table:: Rate update format

   =======  ===================  =====================================================
   Bits     Field                Meaning
   =======  ===================  =====================================================
   10:0     ``qpn``              queue pair
   11       ``pause``            new value of the paused bit
   12       ``set_rate``         write ``rate`` into the token bucket
   13       ``set_credit``       write ``credit`` into the context
   15:14    reserved
   23:16    ``rate``             refill in 64-byte units per tick; 255 is unlimited
   28:24    ``credit``           packet credit; 31 is unlimited
   63:29    reserved
   =======  ===================  =====================================================

4.3 Read request
----------------

A read request asks for the host lines that hold one segment. The host
returns ``ceil(((addr mod 128) + len) / 128)`` beats (1 to 33). Beat *b*
carries the 128-byte host line at ``(addr & ~127) + 128 b``. Bytes of a line
outside the segment are ignored. The host accepts at most one request a
cycle. After a core reset the first request takes staging line 0.

4.4 Completion beat
-------------------

A completion beat carries one line. The beats of one request must arrive
exactly once and in increasing beat order, and they may be interleaved with
beats of other requests.
``host_cpl_last`` marks the final beat of a request. The completion bus has
no ready. Beat *b* of the request tagged ``{s, l}`` is written into staging
line ``(l + b) mod 64`` of slice *s*. A beat whose staging line is not
waiting for data (after a core reset, or a duplicate) is discarded.

5. Egress packet
================

Every segment becomes one RoCEv2 packet: a 54-byte header, the payload,
0 to 3 zero pad bytes that bring the payload to a multiple of four bytes,
and the 4-byte invariant CRC. Word *w* of the packet holds bytes 32w to 32w+31.
``tkeep`` is all ones except on the last word, where it marks the valid
bytes from byte 0 upward.

.. table:: Header fields

   ======  =====  ============================  ====================================================
   Byte    Size   Field                         Value
   ======  =====  ============================  ====================================================
   0       6      Ethernet destination          destination table entry ``dest``
   6       6      Ethernet source               register ``src_mac``
   12      2      EtherType                     0x0800
   14      1      version, header length        0x45
   15      1      DSCP, ECN                     {``dscp``, 2'b00}
   16      2      total length                  20 + 8 + 12 + payload + pad + 4
   18      2      identification                0
   20      2      flags, fragment offset        0x4000 (do not fragment)
   22      1      TTL                           register ``ttl``
   23      1      protocol                      17 (UDP)
   24      2      header checksum               standard IPv4 header checksum
   26      4      source address                register ``src_ip``
   30      4      destination address           destination table entry ``dest``
   34      2      UDP source port               register ``udp_src_port``
   36      2      UDP destination port          4791
   38      2      UDP length                    8 + 12 + payload + pad + 4
   40      2      UDP checksum                  0
   42      1      opcode                        0x00 first, 0x01 middle, 0x02 last, 0x04 only
   43      1      SE, M, pad count, TVer        {1'b0, 1'b0, pad[1:0], 4'b0000}
   44      2      partition key                 register ``pkey``
   46      1      reserved                      0
   47      3      destination QP                destination table entry ``dest``
   50      1      AckReq, reserved              0
   51      3      PSN                           context ``psn``
   ======  =====  ============================  ====================================================

Multi-byte header fields are in network byte order (most significant byte
first). The invariant CRC is the CRC-32 of Ethernet (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final complement) over eight bytes of
0xFF followed by the packet from byte 14 to the last pad byte, with the DSCP
and ECN byte, the TTL, the IPv4 checksum, the UDP checksum and BTH byte 46
replaced by 0xFF. Its least significant byte is sent first.

6. Registers
============

Registers are written through the configuration stream (section 7) and
land in the addressed slice as 32-bit writes. There is no read path.

.. table:: Slice register map

   ===============  ====================  =============================================================
   Address          Name                  Function
   ===============  ====================  =============================================================
   0x0000-0x07FF    ``qp_config``         [10:3] queue pair, [2:0] word: 0 to 3 context words, 4 token word
   0x0800-0x08FF    ``qp_weight``         [7:0] queue pair; data[3:0] round-robin weight, 0 counts as 1
   0x1000           ``src_mac_lo``        source MAC [31:0]
   0x1001           ``src_mac_hi``        source MAC [47:32] in data[15:0]
   0x1002           ``src_ip``            source IPv4 address
   0x1003           ``udp_src_port``      data[15:0]
   0x1004           ``quiet_cycles``      data[15:0], reset value 1,024
   0x1005           ``pkey``              data[15:0], reset value 0xFFFF
   0x1006           ``ip_fields``         data[7:0] TTL (reset 64), data[13:8] DSCP (reset 0)
   0x1100-0x113F    ``dest_table``        [5:2] entry, [1:0] word: 0 MAC [31:0], 1 MAC [47:32],
                                          2 IPv4 address, 3 destination QP [23:0]
   ===============  ====================  =============================================================

Bits above a register's field are ignored. Writes to ``qp_config`` words 0
to 3 are held in four staging registers of the slice, shared by all queue
pairs, so their queue-pair field has no effect. Word *i* holds context bits
[32i+31:32i]. A write to word 4 commits the queue pair that it names: one
maintenance operation writes the staged 128-bit context and the tokens and
rate of the token word, stamps the bucket with the current tick and sets the
queue pair's configured bit (specification section 3.6). A queue pair is
eligible for a pick only when configured. A core reset clears every
configured bit and sets every weight to 0. ``src_mac_lo``, ``src_mac_hi``,
``src_ip``, ``udp_src_port``, the destination table and the staging
registers have no reset value and are undefined until written. Unmapped
addresses are ignored.

.. table:: Context word (256 x 128)

   ========  ===============  ===========================================================
   Bits      Field            Meaning
   ========  ===============  ===========================================================
   35:0      ``sq_base``      send-queue base address [47:12]
   51:36     ``ci``           consumer index, modulo 65,536
   55:52     ``sq_log2``      send queue of 2^n message slots, n at most 15
   59:56     ``slot_log2``    slot of 2^n bytes, n from 6 to 15
   75:60     ``msg_len``      message length in bytes, 1 to 2^slot_log2
   91:76     ``seg_offset``   byte offset of the next segment within the message
   115:92    ``psn``          next packet sequence number
   118:116   ``pmtu``         path MTU: 1 = 256, 2 = 512, 3 = 1,024, 4 = 2,048, other = 4,096 bytes
   122:119   ``dest``         destination table entry
   127:123   ``credit``       packets that may still be sent; 31 is unlimited
   ========  ===============  ===========================================================

Every message of a queue pair has the queue pair's ``msg_len``. Message
*i* lies at ``(sq_base << 12) + ((i mod 2^sq_log2) << slot_log2)``.

.. table:: Token word (256 x 32)

   ========  ===============  ===========================================================
   Bits      Field            Meaning
   ========  ===============  ===========================================================
   13:0      ``tokens``       64-byte units, saturating at 16,383
   21:14     ``rate``         refill per tick in 64-byte units; 255 is unlimited
   31:22     ``stamp``        tick of the last refill, modulo 1,024; ignored by a commit

   ========  ===============  ===========================================================

A tick is 64 core cycles.

7. Configuration packet
=======================

A configuration packet is 3 to 10 words on ``cfg_tdata``, the last marked by
``cfg_tlast``.

.. table:: Configuration packet

   =======  ========  ==============================================================
   Word     Bits      Field
   =======  ========  ==============================================================
   0        31:24     code, 0xC5
   0        23:20     target: 0 to 7 a slice, 15 every slice
   0        19:16     reserved
   0        15:8      count N of data words, 1 to 8
   0        7:0       reserved
   1        15:0      address of the first data word
   1        31:16     reserved
   2..N+1   31:0      data; word 2+i is written to (address + i) mod 65,536
   =======  ========  ==============================================================

Reserved bits are ignored. A packet whose code, target or count is out of
range, or whose ``tlast`` is not on word N+1, is discarded up to its
``tlast`` and applies no write.

The decoder takes the words of a packet at one a cycle. After a good
packet's ``tlast`` it hands the writes one at a time through the crossing
into ``clk_core``, and ``cfg_tready`` stays low until the last one has been
acknowledged. That takes about 5.7 ``clk_cfg`` cycles a write. A write with
target 15 leaves the spine only when all eight slices have a free register
queue entry.

8. Send queue in host memory
============================

Each queue pair sends from a ring of fixed-size message slots in host
memory. The ring and its messages are described by context fields, as
listed in the following table.

.. table:: Send-queue layout

   ================  =========================================================
   Field             Use
   ================  =========================================================
   ``sq_base``       ring start, byte address ``sq_base << 12`` (4 KB aligned)
   ``sq_log2``       the ring holds 2^sq_log2 slots
   ``slot_log2``     each slot is 2^slot_log2 bytes, 64 bytes at least
   ``msg_len``       length of every message of the queue pair
   ``ci``            consumer index of the next message to send
   ================  =========================================================

Message *i* (consumer index *i*) occupies the first ``msg_len`` bytes of slot
``i mod 2^sq_log2``. The host writes a message into its slot and then rings
a doorbell with the producer index one past it. It must keep the producer
index within 2^sq_log2 of the consumer index. The block does not report its
consumer index, so the host may reuse a slot only when it knows by other
means that the message has been sent (for example from the transport's
acknowledgements). A message is sent as ``ceil(msg_len / MTU)`` segments,
each read with one read request (section 4.3) and sent as one packet. A
message of at most 36 bytes gives a 3-word packet.

Every message of a queue pair has the same length. Messages of other lengths
need a queue pair of their own, because reading a length from a work-queue
entry would need an entry fetch that this design does not have.

9. Port budgets
===============

Port budgets count from the mean clock arrival at the registers, with 33 ps
of setup uncertainty on ``clk_core`` and ``clk_cfg``. Every input is driven
by a ``BUFx4`` cell and every output drives 10 fF. Minimum delays are 0 at
every port. The top's budgets are listed in the following table.

.. table:: Top port budgets

   ==================================================  ========  ===========  ===========
   Ports                                               Clock     Outside      Inside
   ==================================================  ========  ===========  ===========
   ``host_*`` inputs and outputs                       core      450 ps       628 ps
   ``mbist_start``, ``mbist_done``, ``mbist_fail``     core      450 ps       628 ps
   ``scan_in[7:0]``, ``scan_out[7:0]``                 core      450 ps       628 ps
   ``egressN_*`` outputs, ``egressN_tready``           core      500 ps       578 ps
   ``cfg_*``, ``scan_in[8]``, ``scan_out[8]``          cfg       2,000 ps     1,967 ps
   ``rst_core_n`` to the gated outputs, synchronizers  --        --           1,111 ps
   ``rst_cfg_n`` to ``cfg_tready``                     --        --           4,000 ps
   ==================================================  ========  ===========  ===========

The gated core outputs of the top are ``host_db_ready``, ``host_rate_ready``,
``host_rdreq_valid`` and every ``egressN_tvalid``, and the synchronizers are
those of the spine and of every slice.

The slice's budgets are derived from the top's in the specification
(section 8) and are listed in the following table.

.. table:: Slice port budgets

   ==========================================================  ===========  ===========
   Ports                                                       Outside      Inside
   ==========================================================  ===========  ===========
   ``db_*``, ``rate_*``, ``csr_*``, ``cpl_*`` inputs           550 ps       528 ps
   ``mbist_start``, ``scan_in``                                550 ps       528 ps
   ``db_credit``, ``rate_credit``, ``csr_credit``              550 ps       528 ps
   ``rdreq_*`` outputs                                         550 ps       528 ps
   ``mbist_done``, ``mbist_fail``, ``scan_out``                550 ps       528 ps
   ``rdreq_ready``, ``egress_tready``                          600 ps       478 ps
   ``egress_*`` outputs                                        600 ps       478 ps
   ``rst_core_n`` to the credits, valids and synchronizer      --           1,111 ps
   ==========================================================  ===========  ===========

All slice ports are on ``clk_core``. In ``shift`` the same delays apply on
the 100 MHz clock.

10. Ordering and collisions
===========================

This section gives, for every place where two requests can meet on one
address or resource, the outcome or the statement that the order is free.

10.1 Scheduler operations on one queue pair
-------------------------------------------

The frame and the pick rules are given in the specification (sections 3.1
to 3.6). In the following table a pick of queue pair *q* runs in frame *k*.
It is read at 3k, merged at 3k+1 and checked at 3k+2, its update is applied
at 3k+3 and it is written back at 3k+4. A doorbell is applied in the cycle at
whose end it writes the producer index, which is the cycle after it leaves
the slice's doorbell queue.

.. table:: Meetings of two operations on one queue pair

   ==============================================  ==================================================================
   Meeting                                         Outcome
   ==============================================  ==================================================================
   pick in frame k, pick in frame k+1              if frame k left *q* eligible, frame k+1 takes frame k's result by
                                                   forwarding. If frame k cleared ``active`` or set ``paused`` or
                                                   ``throttled``, frame k+1 is idle and writes nothing.
   pick in frame k, pick in frame k+2              frame k+2 reads frame k's result from the RAMs.
   doorbell applied up to 3k+1                     seen by the pick.
   doorbell applied at 3k+2 or 3k+3                not seen by this pick. ``active`` stays set, because the pick does
                                                   not clear it after a doorbell at 3k+2 and a doorbell at 3k+3 wins
                                                   over the clear. A later pick sends the new messages.
   doorbell applied after 3k+3                     seen by the next pick of *q*.
   ``active`` cleared in the cycle of a doorbell   the doorbell wins and ``active`` stays set.
   pick in frame k, rate update in frame k+1       the update applies to the state after the pick. It refills at the
                                                   old rate, then writes the rate, and ``set_credit`` replaces the
                                                   credit that the pick decremented. ``paused`` takes the update's
                                                   value.
   rate update in frame k, pick in frame k+1       if the update set ``paused``, the pick is voided and writes
                                                   nothing. Otherwise it uses the new rate and credit.

   pick in frame k, commit in frame k+1            the commit replaces the context and the token word, so the pick's
                                                   changes are overwritten. The pick's packet is still sent.
   commit in frame k, pick in frame k+1            the pick uses the committed context and a bucket stamped with
                                                   the tick sampled by the commit. A first commit makes *q*
                                                   eligible from frame k+2.
   two maintenance operations in frames k, k+1     applied in frame order, the second on the first's result.
   rate update, then commit (any later frame)      the commit replaces rate and credit. ``paused`` keeps the
                                                   update's value.
   failed token check and a tick                   a tick from 3k+1 to 3k+3 leaves ``throttled`` clear. Otherwise *q*
                                                   stays throttled until the tick at which its refill covers the
                                                   shortfall, at most 63 ticks later, or a commit or rate update of
                                                   *q* (specification section 3.5). At rate 0 only a commit or rate
                                                   update clears it.
   update and an age wrap                          a wrap from 3k+1 to 3k+3 writes ``seen`` as 0 and clears
                                                   ``old``.
   ==============================================  ==================================================================

Up to eight segments picked before a rate update's frame can still be
requested after its credit returns (two in the scheduler's descriptor queue,
four in the fetch queue and two in the request skid buffer).

Seen at the ports, these rules mean that every message up to the last
producer index is sent exactly once, in order, with consecutive PSNs, and
that a queue pair with pending messages never stays idle while it is
configured, unpaused and has tokens. The interleaving of different queue
pairs on one stream is free within the weighted round-robin rule.

10.2 Doorbell and rate-update streams
-------------------------------------

The top takes doorbells and rate updates in two independent streams.

* Within each stream, messages for one slice are applied in the order in
  which the top takes them. A message for a slice without a free queue entry
  holds ``host_db_ready`` (or ``host_rate_ready``) low until one is freed,
  and no later message passes it.
* Between the two streams, and between slices, the order is free. A doorbell
  and a rate update for one queue pair in the same cycle both take effect.
  The doorbell needs no frame and the rate update takes a later frame.
* A rate update whose local queue pair is at or above ``NUM_QP`` is
  discarded and its credit returned, as for a doorbell.
* A doorbell for a queue pair that is not configured sets ``active`` and its
  producer index. Its messages are sent after the queue pair's commit.
* The order between a doorbell and a commit of a queue pair that is already
  configured is free. The doorbell is applied straight to the flip-flops,
  while the commit waits for a maintenance frame, so a doorbell rung after a
  new commit can be applied first, and a pick between them sends from the
  old context with the new producer index. Every write of a configuration
  packet has crossed into ``clk_core`` when ``cfg_tready`` rises at the end
  of the packet. A commit then reaches its slice within 6 core cycles, waits
  at most 21 for its frame and is written back 5 cycles later, so it has
  landed 32 core cycles after that rise. A queue pair that is committed
  again must not be rung before then.
* A doorbell whose producer index equals the consumer index leads to an idle
  frame and sends nothing.

10.3 Staging banks and completions
----------------------------------

* A builder read and a completion write to one bank in the same cycle: the
  read goes first and the beat's word enters the bank's write queue. The two
  never name the same address, because a line is either waiting for data or
  readable, never both.
* A full write queue and a new beat in a cycle in which the bank is not
  read: the queued word is written and the new word takes its place, so
  each bank writes in arrival order. If the bank that the builder must read
  has a full queue while a beat is in the input register, the read waits
  one cycle, even when that beat is then discarded. The completion beat is
  always taken. The rule for full rate is given in the specification
  (section 4.3).
* A beat whose staging line is not waiting (a repeated beat, or a beat of a
  request issued before a core reset) is discarded and changes no line. A
  beat beyond a request's length, or a late beat after the quiet time, can
  land in a line that waits for another request, which the slice cannot
  detect. The builder also starts a packet when the segment's last line is
  neither waiting nor has a word in a write queue, without checking the
  earlier lines. The host must therefore return each request's beats exactly
  once and in increasing beat order, with its longest completion latency
  below ``quiet_cycles``.
* Beats of different requests and different slices may interleave in any
  order.

10.4 Read-request arbitration
-----------------------------

The spine grants one read request a cycle, round robin over the slices that
have one waiting, so a waiting slice is granted within eight grants. The
requests of one slice reach the host in the order in which the slice issued
them. Between slices the order is free. The tag ``{slice, first line}`` is
unique among outstanding requests.

10.5 Register writes and traffic
--------------------------------

Register writes to a slice are applied in the order in which the top
receives them. A write with target 15 reaches every slice, and it waits in
the spine, with every write behind it, until all eight slices have a free
register queue entry.

* Header registers (``src_mac_lo``, ``src_mac_hi``, ``src_ip``,
  ``udp_src_port``, ``pkey``, ``ip_fields``) and the destination table take
  effect for packets whose header is generated after the write reaches the
  slice. For a packet in flight the value used is free, and a field written
  in two words may mix old and new halves, so they must be changed only while
  no queue pair that uses them is sending.
* A ``qp_weight`` write takes effect no later than the queue pair's next
  turn.
* ``qp_config`` words 0 to 3 are only staged. A write to word 4 commits the
  queue pair in a maintenance frame, with the outcomes of section 10.1.
  Every ``qp_config`` write waits at the head of the register queue while a
  commit is pending, and the writes behind it wait too.
* ``quiet_cycles`` is compared with the count of cycles since the last core
  reset until the quiet time ends, so a write during the quiet time moves its
  end and a later write has no effect.

10.6 Resets
-----------

Each reset can be asserted alone in mid-traffic, with the results listed in
the following table. Release is the cycle in which the synchronized reset of
the logic behind a port is released, two or three cycles of the domain's
clock after the pin rises.

.. table:: A reset of one domain in mid-traffic

   ===============  ======================================================================================
   Reset            Outcome
   ===============  ======================================================================================
   ``rst_core_n``   At every clock edge from the first after the pin falls until release,
                    ``host_db_ready``, ``host_rate_ready``, ``host_rdreq_valid`` and every
                    ``egressN_tvalid`` are 0 (section 1), and completion beats are discarded. A packet in
                    flight on egress is cut without ``tlast``. Doorbells and rate updates not yet applied
                    are lost, every queue-pair flip-flop is cleared, and no queue pair is picked until it
                    is committed again. Context and token RAMs keep their contents, ``quiet_cycles``,
                    ``pkey`` and ``ip_fields`` return to their reset values, weights to 0, and the
                    registers without a reset value (section 6) are undefined until written. No read
                    request is issued for ``quiet_cycles`` cycles after release.

                    Configuration writes in the crossing follow the specification (section 7.2).
   ``rst_cfg_n``    ``cfg_tready`` is 0 at every clock edge from the first after the pin falls
                    until release. A configuration packet in progress is discarded, and a write in
                    the crossing follows the specification (section 7.2). Core traffic is not
                    affected.
   ===============  ======================================================================================

``rst_core_n`` must be held low for at least four cycles of a running
``clk_core`` (specification section 7.2). After a core reset each queue pair
needs a commit and a doorbell with its absolute producer index, in either
order, before it sends.

In the first cycle after release every port behaves as in any other cycle.

A transfer offered from then on is taken when the ready is 1. A doorbell
taken in that cycle is applied, a configuration word taken in that cycle is
decoded as the first word of a packet, and a completion beat in that cycle
is discarded, because no line is waiting. The first packet on egress after a
core reset starts with a header word.

11. Limitations
===============

The interface has the following known limitations.

* There is no register read path. A discarded completion beat and an idle
  scheduler frame are therefore not counted at any port.
* Every message of a queue pair has the length ``msg_len`` (section 8).
* The consumer index is not reported to the host.
