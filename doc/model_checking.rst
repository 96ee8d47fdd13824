.. ---------------------------------------------------------------
.. model_checking.rst  Murphi models of the slice protocols
.. ---------------------------------------------------------------

=====================================
Cloudberry-TXS Protocol Model Checks
=====================================

1. Models
=========

Two Murphi models check the protocols of one slice before the scheduler
RTL is relied on. ``txs_msgflow`` follows a message from doorbell to
egress packet with atomic steps. ``txs_sched_pipe`` runs the scheduler
frame cycle by cycle with the context RAM, the token RAM and the
per-queue-pair flip-flops as tables. Both run at the smallest size at
which requests collide, which is two queue pairs and two staging lines
or tags. They are checked with ``rumur`` and compiled with
``cc -std=c11 -O2 -mcx16``. Fields that hold no data in a state are
undefined, so they do not multiply the state count.

``make model`` builds and runs both and fails on any error or on a run
longer than five minutes. ``make model-faults`` builds a copy of each
model with one fault switch set false and fails unless every copy finds
an error. Neither target runs in CI.

The results of the committed models are given in the following table
(four threads).

.. table:: Model results

   ==================  ==========  ============  ========  ==============
   Model               States      Rules fired   Time      Result
   ==================  ==========  ============  ========  ==============
   ``txs_msgflow``     1,632,192   7,201,036     14 s      no error
   ``txs_sched_pipe``  12,921,858  55,559,385    102 s     no error
   ==================  ==========  ============  ========  ==============

2. Message flow model
=====================

2.1 Contents
------------

The host posts messages and rings doorbells through the four-entry
doorbell intake queue, whose sender holds one credit for each entry. The
slice takes one doorbell at a time into the queue-pair flip-flops. A
round-robin pick of an active, configured queue pair emits one segment
descriptor and advances PSN, segment and consumer index. Fetch allocates
one or two lines from the two-line ring, marks them waiting and issues a
read request tagged by the first line into a two-entry skid buffer. The
host accepts requests in any order and returns beats in beat order within
a request, interleaved in any way between requests. The builder sends the
head segment once all its lines are readable and frees its lines in ring
order. A core reset may come at any point. It clears the slice, the
spine credit counter and its credit pulse registers, but the host keeps
returning beats of requests that it has accepted.

The sizes of the model are given in the following table.

.. table:: Message flow model sizes

   ========================  =======  ====================================
   Item                      Model    Design
   ========================  =======  ====================================
   queue pairs               2        128 to 256
   staging lines and tags    2        64
   lines per segment         1 or 2   1 to 33
   segments per message      2        msg_len / path MTU
   doorbell intake entries   4        4
   descriptor queue          1        at least 4
   read request skid         2        2
   messages posted per QP    1        up to 65,535
   index modulus             2        65,536
   core resets per run       1        any
   ========================  =======  ====================================

2.2 Properties
--------------

The model checks the following properties.

* Every packet carries, in line *i*, beat *i* of its own read request,
  issued after the last core reset.
* The PSNs of each queue pair leave in order without gaps, counted from
  the PSN in the context at its commit.
* A beat of a live request always finds its line waiting, and only a
  beat issued before a reset is discarded.
* The doorbell sender never sends into a full intake queue and never
  holds more than four credits. Credits, queue entries and credit pulses
  always add up to four.
* From every state after the reset, a state is reachable in which every
  configured queue pair has sent all posted work (``liveness``).

3. Scheduler pipeline model
===========================

3.1 Contents
------------

The frame of frame *k* is modelled at the cycles given in the following
table.

.. table:: Frame cycles

   ========  ==============  =================================================
   Cycle     Stage           Work
   ========  ==============  =================================================
   3k        S0              RAM read of this frame's queue pair
   3k+1      S1              write-back of frame k-1, merge with forwarded data
   3k+2      S2              update, flag changes, picker chooses frame k+1
   3k+4      S1 of k+1       write-back of frame k
   ========  ==============  =================================================

Each frame carries a pick, a rate update, a configuration commit or
nothing. The only bypass is the one the plan states: the write-back of
frame k-1 replaces the RAM data of frame k when both name the same queue
pair. The picker chooses from the flags as they stand at the start of the
S2 cycle. Doorbells, ticks and the choice of the next frame are free
inputs in every cycle. Ticks are at least three cycles apart, because the
design ticks every 64 cycles. The age sweep runs on every tick whose
new value is a multiple of the sweep period.

Each queue pair holds a context (consumer index, segment, PSN, credit), a
token word (tokens, rate, stamp) and the flags ``pi``, ``active``,
``paused``, ``configured``, ``throttled``, ``seen`` and ``old``. In place
of the design's wake tick it holds ``ticks_left``, the number of ticks
until its refill covers the cost. The update that sets ``throttled``
writes it, every tick decrements it, and ``throttled`` clears when it
reaches 0. At rate 0 it is 0 and ``throttled`` stays set. Queue
pair 0 takes rate updates and limited commits. Queue pair 1 starts
committed with unlimited rate and credit and serves to interleave. The
sizes of the model are given in the following table.

.. table:: Pipeline model sizes

   =====================  ================  ======================
   Item                   Model             Design
   =====================  ================  ======================
   queue pairs            2                 128 to 256
   index modulus          3                 65,536
   messages pending       0 to 2            up to 65,535
   segments per message   1                 msg_len / path MTU
   credit                 0, 1, unlimited   0 to 30, unlimited
   tokens                 0 to 2            0 to 16,383
   cost of a pick         2                 1 to 64
   rate                   0, 1, unlimited   0 to 254, unlimited
   wait of a throttle     1 or 2 ticks      1 to 63 ticks
   tick modulus           3                 1,024
   sweep period           1 tick            512 ticks
   maintenance per run    2                 any
   =====================  ================  ======================

The rate updates are pause, resume with unlimited credit, resume with
credit 1, rate 0 and unlimited rate. The commits are unlimited, limited
(credit 1, no tokens, rate 1) and a full bucket at rate 0.

The tick modulus is the smallest that holds a wait of two ticks, so it is
not two sweep periods as in the design. The age check therefore asserts
the design's bound of two sweep periods directly, as well as the absence
of a wrap in the model's own count.

3.2 Properties
--------------

A reference copy of each queue pair's state is updated at S2 in frame
order. The model checks the following properties.

* The merged state that S2 uses equals the reference, so no write-back
  is lost and no stale state is read.
* The pipeline's result and its flag changes equal those of the same
  operation applied in frame order, with a pick of a queue pair that a
  frame before it paused doing nothing. The PSN and consumer index that
  a descriptor carries are therefore never repeated or skipped.
* The RAMs of a queue pair with no operation in flight equal the
  reference.
* A queue pair whose producer index differs from its consumer index is
  active, so no doorbell is lost.
* A throttled queue pair cannot send at the current tick. Its rate is
  not unlimited, and its frame-order bucket refilled to ``now_tick`` holds
  fewer tokens than the cost.
* A queue pair that its last update left throttled is clear exactly from
  the tick at which its refill covers the cost. It is therefore neither
  held past that tick nor woken before it, and at rate 0 it stays
  throttled.
* In every update, ``old`` clear means that the stamp is less than two
  sweep periods old and gives the true number of ticks since the last
  stamp, and ``old`` set means that more than one sweep period has
  passed.

4. Rules for the specification
==============================

The models had to fix the rules below. Each must be stated in the
specification, because the RTL and the testbench depend on it.

1. A doorbell in the S2 cycle of a pick on the same queue pair is not
   seen by that pick. If the update clears ``active`` in that cycle, the
   doorbell wins and ``active`` stays set.
2. The update stage idles a pick of a queue pair whose ``paused`` bit is
   set or whose ``configured`` bit is clear in the S2 cycle. The picker
   of frame k+1 cannot see a pause written by frame k, so without this
   rule one packet leaves after a pausing rate update.
3. A failed token check sets ``throttled`` unless a tick fell between
   the S1 sample and the flag write. In that case the refill is already a
   tick old, so ``throttled`` stays clear and the queue pair is tried
   again. Otherwise, at a rate *r* other than 0, ``throttled`` clears at
   the tick ``stamp + min(ceil(shortfall / r), 63)``, where the shortfall
   is the cost less the refilled tokens. A commit or a rate update of the
   queue pair also clears it, and at rate 0 only these do.
4. Every frame, including an idle one and a maintenance operation,
   refills the bucket and writes the stamp with ``now_tick``. A rate
   update refills at the old rate before it writes the new rate.
5. The update stage, not the write-back, sets ``seen`` and clears
   ``old``, because that is where the stamp is taken. A sweep in the same
   cycle as an update counts the update in the ending period
   (``old <= ~(seen | update)``, ``seen <= 0``). With marking at the
   write-back, an update in the last tick of a sweep period whose
   write-back falls after the sweep is counted one period late, and 1,024
   ticks after the stamp ``old`` is still clear, so the refill sees 0
   elapsed ticks.
6. A configuration commit writes the stamp with ``now_tick`` and ignores
   the stamp bits of the staged token word, because software cannot
   know the tick. It sets ``configured`` and clears ``throttled`` and
   does not change ``active`` or the producer index.
7. After a core reset every queue pair needs a commit and a doorbell,
   in either order, before it is picked. The doorbell carries the
   absolute producer index, because the reset clears the flip-flop to 0.
8. ``cfg_quiet_cycles`` must exceed the longest completion latency of
   the host, so that every beat of a request issued before the reset
   arrives while no line is waiting.
9. A completion beat is written only into a waiting line. The write
   clears ``waiting`` and sets ``readable``. Every other beat is
   discarded and counted. Allocation sets ``waiting`` only, and
   ``readable`` is cleared when the line is freed and by a core reset.
10. Every register that carries a doorbell, rate or register-write credit
    pulse between the slice and the spine counter is reset by
    ``rst_core_n`` together with the counter.
11. A core reset clears every ``seen`` and ``old`` bit. The first refill
    after the reset can then use a stamp from before it. Only a rate
    update before the first commit does so, and the commit replaces the
    whole token word with a fresh stamp, so no pick uses that refill.

5. Counterexamples and directed tests
=====================================

Each counterexample below was found with a fault switch set false. The first
three switches remove a mechanism that the plan already has. The others,
except ``RESET_SETS_OLD``, reproduce a reading of the plan that the models
showed to be wrong, which led to rules 2 to 6 and 10. ``RESET_SETS_OLD`` set
false gives the model the design's reset (rule 11). Each counterexample
becomes the directed testbench test in the last column. Steps count the
rules fired from the start state in the shortest counterexample of
repeated runs, because the length varies with the order of the four
threads.

.. table:: Counterexamples

   ======================  =====  ==========================================  =======================================
   Switch set false        Steps  Failure                                     Directed test
   ======================  =====  ==========================================  =======================================
   ``FORWARDING``          9      rate update on QP 0 in frame k+1 reads      ``sched_back_to_back_pick``
                                  the credit from before the rate update of
                                  frame k
   ``DOORBELL_WINS``       6      last pending message picked, doorbell in    ``sched_doorbell_in_update_cycle``
                                  the S2 cycle, ``active`` lost
   ``RECHECK_PAUSED``      12     pause in frame k, pick of the same QP in    ``sched_pause_then_pick``
                                  frame k+1 sends a packet
   ``TICK_WINS``           12     throttle set in a tick cycle with a         ``sched_throttle_at_tick``
                                  one-tick wait holds the QP through the
                                  tick that covers its cost
   ``WAKE_AT_REFILL``      13     every tick clears ``throttled``, so a QP    ``starve``
                                  with a two-tick wait is woken after one
                                  tick and fails its check again
   ``AGE_AT_UPDATE``       12     stamp in the last tick of a period,         ``sched_age_sweep_boundary``
                                  write-back after the sweep, elapsed wraps
   ``SWEEP_SEES_UPDATE``   9      update in a sweep cycle, ``old`` set on a   ``sched_age_sweep_boundary``
                                  fresh stamp
   ``COMMIT_STAMPS_NOW``   9      commit with a staged stamp, refill over     ``sched_commit_stamp``
                                  a wrong elapsed time
   ``RESET_SETS_OLD``      6      rate update before the first commit         none, see below
                                  refills from a stamp older than the reset
   ``QUIET_TIME``          14     reset with a request accepted, same tag     ``fetch_reset_stale_beats``
                                  reissued, stale beat fills the new line
   ``DISCARD_RULE``        15     stale beat in the quiet time marks a free   ``fetch_reset_stale_beats``
                                  line readable, packet sends it
   ``CREDIT_RESET``        3      credit pulse in flight at reset, sender     ``intake_reset_credit_pulse``
                                  then holds five credits
   ======================  =====  ==========================================  =======================================

The model's start state sets every ``old`` bit, which keeps its check of the
elapsed time exact. With ``RESET_SETS_OLD`` set false it clears them, as the
design does, and finds the refill of rule 11. That refill is not visible at
the ports while rule 6 holds, because the commit overwrites the whole token
word before any pick, so no test covers it.

The stimulus and the expected outcome of each test are given in the
following table. A tick is 64 cycles and a sweep is every 512 ticks.

.. table:: Directed tests

   ===================================  ===============================================================  ==========================================================
   Test                                 Stimulus                                                         Expected
   ===================================  ===============================================================  ==========================================================
   ``sched_back_to_back_pick``          one queue pair active with unlimited rate and credit and         PSNs 0, 1, 2 ... without repeat or gap, every consumer
                                        64 one-segment messages, every other queue pair idle, then       index sent once, and the credit written by the first rate
                                        two rate updates to it in consecutive frames (credit 5, then     update is decremented by later picks
                                        pause 0 without ``set_credit``)
   ``sched_doorbell_in_update_cycle``   one message pending, the next doorbell timed to reach the        the second message is sent without a further doorbell
                                        flip-flops in the S2 cycle of the pick that takes the last
                                        segment, repeated at each cycle offset of the frame
   ``sched_pause_then_pick``            one queue pair picked in every frame, rate update with           no packet of that queue pair from a frame after the rate
                                        ``pause`` = 1, later ``pause`` = 0                               update's frame until the resume
   ``sched_throttle_at_tick``           commit with rate 1 and no tokens, 64-byte messages, the pick     the queue pair is picked again within the next tick
                                        timed so that its failing update falls in a tick cycle
   ``starve``                           an unlimited queue pair beside 127 queue pairs with four         the unlimited queue pair sends at least 990 words per
                                        4,096-byte messages each, at rate 0 and then committed again at  kcycle, and none of the others issues a read request
                                        rate 1 with no tokens
   ``sched_age_sweep_boundary``         commit with rate 1 and no tokens, one pick whose update falls    the second message is sent in its first frame with the
                                        in the last cycle of tick 511 and write-back after the tick,     bucket refilled for 1,023 ticks
                                        the next doorbell 1,024 ticks after that update
   ``sched_commit_stamp``               commit with rate 1, no tokens and staged stamp                   the first pick is throttled and no packet leaves before
                                        ``now_tick`` + 1, then a doorbell                                the next tick
   ``fetch_reset_stale_beats``          two-line segment accepted by the host model, core reset before   every packet after the reset carries its own payload and
                                        its first beat, host returns the beats after the reset, then     ICRC, discard count equals the stale beats
                                        commit, doorbell and a new message on the same queue pair
   ``intake_reset_credit_pulse``        four doorbells queued, core reset in the cycle after the slice   ``host_db_ready`` accepts at most four doorbells until a
                                        takes one, then doorbells back to back after the reset           credit returns, and no doorbell is lost
   ===================================  ===============================================================  ==========================================================

6. Limits of the models
=======================

The message flow model has no rate updates, pauses, throttles or credit
limits, and the round-robin weight is 1. A pick is one atomic step, so
the frame timing belongs to the pipeline model. Packets leave in one
step, so egress back-pressure, the staging write queues, bank conflicts,
the header and the ICRC are not modelled. The host may accept requests
out of order, which covers the order of the top's arbiter. A run has one
core reset and no configuration reset. The rate and register-write
intake queues, doorbells above ``NUM_QP`` and the completion fan-out of
the top are left out. The number of lines of a segment is chosen freely
at the pick.

The pipeline model picks any eligible queue pair, so weights and the
deficit counter are not checked. The bound of one maintenance frame in
four is not checked, and a run has at most two maintenance operations,
the first normally the commit of queue pair 0. Messages have one
segment, so the segment offset is not checked apart from the consumer
index. Queue pair 1 keeps an unlimited configuration. Core reset is
modelled only as the start state, which sets every ``old`` bit (section
5), and the descriptor handshake is left out, so a frame without a
descriptor slot is an empty frame. The token arithmetic is reduced to
the sizes in section 3.1, so the saturation at 16,383 tokens, costs
above two and the cut of a wait to 63 ticks are not checked. The wake is
a count of ticks written in the update, not the design's 6-bit wake
tick, written at the third clock edge after the flag write that sets
``throttled`` and compared with ``now_tick``. A pick of a queue pair
that the frame before it throttled repeats the failed check instead of
being voided, which leaves the same flags.
