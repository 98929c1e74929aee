Protocol models of release 1.1
==============================

Release 1.1 adds the stalled flag on BUSY and the busy limit. We check it with
two Murphi models beside the release 1.0 ones. ``make model`` runs the checks
of both releases and ``make model-negative`` their broken variants, with the
same build rules (rumur on one thread, C compiled with ``-O2 -mcx16``).

Message model of the pair
-------------------------

``lnk_protocol.m`` is the release 1.0 message model of one sender and one
receiver with the busy rule added:

* The receiver's consumer may stop for good, once. From then on every packet
  that the receiver would commit draws BUSY. The stall flag can set at any
  time after the stop, and a BUSY carries the flag as it stands when the
  receiver sends it (a seventh flit kind).
* The sender keeps busy_count, busy_stalled, busy_other and busy_failed. A
  free by ACK or BUSY sets busy_other and clears the count, a BUSY that frees
  nothing sets busy_stalled if flagged and busy_other if not, and a timeout
  tests the count before the increment, clears both flags and fails the
  destination when the retry rule or the busy rule says so. A busy failure
  sets busy_failed and clears the count, and a resync or a sender reset
  clears all four.

Every check of the release 1.0 model still holds, and two are added:

* a receiver whose consumer keeps taking is never failed by the busy rule,
* from every state in which the consumer has stopped and the sender holds
  sent packets, a state is reachable in which the sender has failed the
  destination by the busy rule, holds no sent packet, or one of the two ends
  is in reset.

One rule differs from the release 1.0 model. A timeout while a resend is
still going out counts as a fault, because TIMEOUT is longer than the resend
of a window. Without it two timeouts in a row fail a stopped consumer by the
retry rule, and the model cannot tell the busy limit on from off.

The pair model leaves out, beyond what the release 1.0 model leaves out:

* a consumer that pauses and resumes, and a stop undone by a reset (the
  receiver's core reset clears the flag but the consumer stays stopped),
* the receive buffer: a stopped consumer's buffer is taken as full, so a
  packet that a buffer with space left would still take draws BUSY,
* STALL_TIME: the flag may set at once after the stop or never,
* the clearing of the count and flags at an offer pick after a SYNC_REQ or
  a mismatched accept. The model keeps them, as it keeps the retry count
  there, so it fails earlier than the port. A resync clears them at once,
  where the port clears the flags at the offer pick that follows,
* injection: the pair has no other destination, so the injection term of
  the stall rule does not arise.

Its faults check allows 2 faults in a run, where the release 1.0 check allows
3, to stay within five minutes.

Model of three chips
--------------------

``lnk_busy_pod.m`` has chips A, B and C, each with an injection queue, a window
of one packet per destination, a receive buffer of one packet and a consumer.
The fabric of A injects packets for C, C and B, that of B for C, C and A, and
that of C for B and B. A packet that cannot be admitted holds the packets
behind it. The injection port waits (``fab_in_valid`` high with
``fab_in_ready`` low) while the queue head has no room and another packet is
offered behind it.

* A's consumer keeps taking.
* C's consumer may stall, either for good or until it resumes.
* B's consumer waits on its own injection: it takes nothing while B's
  injection waits. Behind C's stall this is the chained case, in which B's
  injection holds a packet for C.
* Every chip keeps the port's stall count, with STALL_TIME = 2 so that a
  count can hold part way. The delivery waits while the buffer holds a
  packet that the consumer does not take. A tick is counted while the
  delivery waits and the chip's own injection does not, the count holds
  while the injection waits, and it clears when the delivery wait ends. The
  flag is set while the count stands at STALL_TIME, so a flag that is set
  stays while the injection waits. A consumer that keeps taking pauses for
  less than STALL_TIME, so its delivery never waits here.
* The busy rule is that of the port, and a failed destination's window is
  discarded and its later packets dropped. Software may resync one failed
  destination once, with the consumer still stalled or not.

The model checks that only a destination whose consumer has stalled is ever
failed, that a stall count stands only while its delivery waits, and that from
every state all injected packets can end delivered or dropped for a failed
destination, with no window left holding a packet. With C stalled for good
this means that A and B fail C, B's consumer resumes, and the packets for A
and B are delivered.

In this traffic the hold of the count does not arise. C's queue holds only
its two packets for B, so C's injection never waits, and B's delivery waits
only while its injection waits, so B never counts a tick. The hold acts in
the cycle variant below, in which C can keep a flag that was set before its
injection began to wait.

It leaves out:

* sessions, the sync exchange, paths, losses and resets, which the pair
  model covers with the busy rule,
* time: a packet and its answer cross in one step, a timeout may come at any
  moment after the answer, a tick at any moment while the count runs, and a
  BUSY takes the flag as it stands when the packet arrives,
* the ticks of a short pause, which the port's count can gather before and
  after a wait of its injection,
* the retry rule, because every packet is answered,
* packet lengths and a buffer with room for a short packet but not a long
  one. Two senders to C, and A and C to B, meet in a buffer of one packet
  instead,
* waits of the injection port for link bandwidth, which in the port only
  slow the count. The model has no such wait,
* saturation of busy_count at 15, because busy_count never passes the limit,
* the offer and accept of a resync, which the model takes as one step.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - states
     - time
   * - eco_protocol_faults
     - 4,782,272
     - 213 s
   * - eco_protocol_resets
     - 4,387,196
     - 189 s
   * - eco_pod
     - 422,271
     - 37 s

Broken variants
---------------

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - fails with
   * - eco_limit_off
     - BUSY_LIMIT = 0, no faults or resets
     - a consumer that stopped holds the sender for good
   * - eco_count_every_busy
     - every BUSY that frees nothing is counted
     - a receiver that keeps taking is failed after busy drops
   * - eco_pod_limit_off
     - BUSY_LIMIT = 0
     - C's stall blocks A and B for good, as in release 1.0
   * - eco_pod_plan_rule
     - the stall flag without the injection term
     - B, flagged while it waits behind C, is failed by C
   * - eco_pod_count_every_busy
     - every BUSY that frees nothing is counted
     - C is failed before its consumer stalls
   * - eco_pod_count_kept
     - the stall count does not clear when the delivery wait ends
     - C's count stays after its consumer resumes
   * - eco_pod_cycle
     - C's fabric also sends to A behind its packets for B, without resync
     - C's injection waits on B and B waits on C. If C's injection begins to
       wait before C counts a tick, C is never flagged and nothing moves (a
       known limit)
