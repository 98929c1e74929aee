=======================
lnk_port specification
=======================

The design
==========

lnk_port is one fabric link port of the accelerator die. It sends the fabric's
packets over a PHY to a switch and receives packets from the same PHY over four
lanes. Packets cross up to four switch hops to the chips of the pod, so the
port keeps its own copy of every packet it sends until the far end
acknowledges it. On a timeout it resends the packets of that destination in
order (go-back-N), on the alternate path when the current one has stopped
answering. The far end drops duplicates, so the fabric behind it sees each
packet once. The port tracks DESTS chips in each direction, 32 in releases
1.0 and 1.1 and 64 in release 2.0 (see Sizing parameter).

The block is flat, on ASAP7, with a core clock of 1.35 GHz (740 ps), and
holds 33 SRAM macros in releases 1.0 and 1.1 and 37 in release 2.0, whose
injection queue adds 4 to the requirements' list. The requirements
estimate about 80,000 placed instances. At DESTS = 32 the released layout has 94,019 placed standard cells
and 102,809 after the clock trees, repair and routing (run 14), taps and
fillers not counted (see Sizing parameter).

Release 1.1 was released as a functional ECO of the released layout, and is
now laid out from its own RTL by the same flow. It adds the busy limit, with
which the senders of a chip whose consumer has stalled for good fail that chip
instead of waiting for it, and it fixes the split retry decision of release
1.0 (Timeout path). Where release 1.1 differs, this specification says so, and
the text marked as release 1.0 still describes the released layout. No
existing register address or field moves, and no port or pin is added.

Release 2.0 (lnk_port_pod64) is a new tapeout of the block that tracks all 64
chips of a pod. It has the function of release 1.1 at DESTS = 64, on an
outline of its own, with spare cells for metal-only changes after tapeout
(Floorplan). Its top module, ports, clocks and modes are those of release
1.1, and wherever this specification names release 1.1, release 2.0 behaves
the same. Where a size or a figure depends on DESTS, both values are given,
and Sizing parameter lists what grows at 64.

Release 2.0 also takes injected packets into an injection queue of 512
flits by default, in 4 macros of its own, and sends from any destination
whose window has room for its next packet, so that a destination waiting for
room no longer holds the others (Injection queue). It adds three registers
to the map of release 1.1. Releases 1.0 and 1.1 do not change.

Data flow
---------

Transmit runs east to west along the south half of the block:

* Injection (``fab_in_*``, east edge) takes flits into a 12-flit queue and
  admits a packet when all of its flits are queued and the window of its
  destination has room for them. In release 2.0 it writes each packet into
  the injection queue instead, and the egress takes the next packet of any
  destination whose window has room for it.
* The destination table gives the packet its sequence number and slots when
  its head enters the egress.
* The egress fills the link header, computes the CRC and drives the PHY
  transmit port (``phy_tx_*``, west edge). Each flit is written into the
  retransmit window as it is sent.
* Acks from the receive side free window slots. The timer scan picks a
  destination whose deadline has passed, and the resend unit reads its window
  back into the egress.

Receive runs west to east along the north half:

* Each lane (``rx_*``, west edge) finds its alignment markers on its own
  recovered clock and writes its words into an elastic buffer.
* The deskew reads the four buffers in the core clock, lines the lanes up at
  their markers and pops one 256-bit flit at a time.
* The flit check tests the CRC and frames packets. Control flits go to the
  transmit side, data packets to the dedup.
* The dedup drops duplicates and keeps a sequence bitmap per source. Good
  packets wait in the receive buffer until delivery (``fab_out_*``, east edge)
  takes them, and the ack coalescing asks the egress for acks.

The APB register bank (north edge) holds the chip ID, timeouts, path selects,
status and counters.

In normal operation the fabric injects packets of 2 to 9 flits for chips 0 to
DESTS - 1. The port numbers them per destination, sends them on the
destination's current path and keeps them. The far end commits each good
packet, acks cumulatively per source, and the ack frees the slots. Nothing
else happens unless a flit is lost, a path breaks or a port is reset.

Link format
===========

The lanes carry exactly 256 Gb/s, so the link has no room for bits outside a
flit. A link flit is the fabric's 256-bit flit with some fields owned by the
port. Lane ``i`` carries flit bits ``[64i+63:64i]``.

.. list-table:: Flit fields
   :header-rows: 1
   :widths: 18 82

   * - bits
     - meaning
   * - [255:224]
     - CRC-32 over bits [223:0] (IEEE 802.3 polynomial 0x04C11DB7 in the
       reflected form of Ethernet, initial value 0xFFFFFFFF, final inversion,
       bit 0 first, which equals zlib's crc32 over the 28 bytes of [223:0] in
       little-endian order)
   * - [223:222]
     - kind (0 idle, 1 head, 2 body, 3 control)
   * - [221:0]
     - body flit payload (222 bits)

.. list-table:: Head flit header
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - [221:216]
     - dst
     - destination chip
   * - [215:210]
     - src
     - sending chip (the port's CHIP_ID)
   * - [209:198]
     - seq
     - packet sequence number for this destination
   * - [197:194]
     - len
     - packet length in flits, 2 to 9
   * - [193]
     - path
     - path the packet is sent on
   * - [192:190]
     - session
     - sender's session
   * - [189:0]
     - payload
     - the fabric's 190 bits

.. list-table:: Control flit
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - [221:216]
     - dst
     - chip the flit goes to
   * - [215:210]
     - src
     - sending chip
   * - [209:198]
     - seq
     - sequence, meaning by type (below)
   * - [193]
     - path
     - for ACK and BUSY the path of the latest packet received from that
       chip, for SYNC_ACCEPT the path of the offer it answers, for SYNC_REQ
       the path of the head that caused it, for SYNC_OFFER the destination's
       current path. The path of an ACK or BUSY can be that of a later head
       or offer than its seq shows
   * - [192:190]
     - ctype
     - control type
   * - [189:187]
     - session
     - session, meaning by type (below)
   * - [186]
     - stalled
     - release 1.1 only: set in a BUSY whose receiver had its stall flag
       set (Busy limit), zero in every other flit. Zero in release 1.0,
       which ignores it on receipt
   * - [197:194], [185:0]
     - zero
     -

.. list-table:: Control types
   :header-rows: 1
   :widths: 10 18 12 60

   * - ctype
     - name
     - direction
     - seq and session
   * - 0
     - ACK
     - receiver to sender
     - seq is the next sequence expected from the sender (everything below it
       was received), session is the receiver's stored session for it
   * - 1
     - BUSY
     - receiver to sender
     - as ACK, sent when a packet was dropped for a full receive buffer
   * - 2
     - SYNC_REQ
     - receiver to sender
     - session is the one seen in the dropped head, seq is zero
   * - 3
     - SYNC_OFFER
     - sender to receiver
     - seq is the start sequence, session the sender's session
   * - 4
     - SYNC_ACCEPT
     - receiver to sender
     - seq and session echo the accepted offer
   * - 5 to 7
     - reserved
     -
     - dropped on receipt (counted in CTL_RECEIVED only)

The port overwrites the header fields, the kind and the CRC of every injected
flit and delivers received flits unchanged, header and CRC included. The
fabric's payload is 190 bits in a head flit and 222 bits in a body flit.

Packets are contiguous on the link and never interleaved, and control flits
are sent only between packets. The port sends no idle flits and leaves
``phy_tx_valid`` low between packets instead. The rule that follows for
``phy_tx_valid`` is given once, in the lnk_port interface (Sending on the
PHY).

Alignment markers
-----------------

The far-end PHY inserts one alignment marker word (``64'h4C4E_4B5F_414D_A55A``
on every lane) on all four lanes at once every AM_INTERVAL valid words, the
marker included, at a flit boundary. ``rx_valid<i>`` marks words that carry
flits or markers.

* A lane locks after two markers exactly AM_INTERVAL valid words apart.
* While locked, only a word at an expected position is taken as a marker, so a
  data word equal to the marker elsewhere is data.
* A lane loses lock when two expected markers in a row are missing.
* The deskew uses only locked lanes and releases the words of all four lanes
  together. Markers are removed there and do not reach the flit check.

Protocol
========

Sending and acks
----------------

* Packets are numbered per destination 0, 1, 2 and so on, modulo 4096, from
  the start sequence of the destination's last sync. After a core reset every
  destination starts at 0.
* A packet is admitted in the cycle in which its head issues into stage A of
  the egress (Egress, below). Its sequence and its slots are claimed in that
  cycle, and the next head already sees the claim, so a second packet for the
  same destination right behind it gets the next sequence and the slots after
  it. The head and its slot metadata are written into the window from stage A
  in the next cycle, and each body flit as it passes stage A. The PHY port
  takes the head three or more cycles after the issue, and only the deadline
  waits for that handshake. Injection looks one packet ahead (in release 2.0
  the pick queue does), so back-to-back packets of two flits leave no bubble
  on the PHY port. In release 2.0 that holds while they are for different
  destinations, because one destination is picked at most once in 5 cycles
  (Pick and reservation).
* A packet of ``L`` flits for destination ``d`` is admitted only if
  ``L <= WINDOW - (tail - base)``, with the pointers modulo ``2 * WINDOW``.
  While a resend is active the base is whichever of the head and the resend
  pointer is further behind the tail, and otherwise it is the head. Outside a
  resend the resend pointer keeps the slot where the last resend ended, which
  acks leave behind, so it must not count then.
* In releases 1.0 and 1.1 injection takes up to 12 flits into its queue
  before admission, whatever the room. ``fab_in_ready`` is high while the
  queue has space. The oldest packet in the queue is the only candidate. Its
  head issues once all of its flits are queued and the room rule above holds
  at that moment, so a packet that cannot be admitted holds every packet
  behind it, and ``fab_in_ready`` falls when the queue fills. This
  head-of-line blocking of every destination is intended there.
* In release 2.0 every packet is first written into the injection queue.
  The egress then takes the head packet of any destination whose room, less
  the packets already picked for it, holds the packet's own length. A
  destination without room holds only its own packets. Order per
  destination is kept, and across destinations it is free (Injection
  queue).
* The receiver acks cumulatively, per source, on the path of the latest packet
  from that source. An ACK goes out after ACK_CFG.count packets have been
  committed from that source or ACK_CFG.age ticks after the first commit not
  yet acked, whichever comes first (a count of 0 acts as 1).
* A duplicate is acked at once, because the earlier ack may have been lost.
  An ACK can repeat the seq of the one before it.
* An ACK whose seq lies after the oldest unacked sequence and not after the
  next sequence (modulo 4096) is progress. Release frees every packet with a
  sequence below it, walking the slot metadata from the head slot at one
  packet every 2 cycles, and sets the progress flag.
* An ACK equal to the oldest unacked sequence changes nothing. Any other ACK is
  stale and ignored.
* The sender discards every ACK, BUSY, SYNC_ACCEPT and SYNC_REQ whose session
  differs from its own current session, so acks from before a reset of either
  end cannot free new packets. Control flits of an unknown type or from a chip
  at or above DESTS are discarded too.

Release keeps the latest received ACK of each destination until it applies
it. A newer ACK replaces the one that the destination holds and an older one
is ignored, so no ACK is dropped, and a destination costs one release
operation however many ACKs arrive while it waits. We must not drop ACKs,
because the last ACK for a full window has no successor until the timeout.
Destinations with an ACK are taken in round-robin order. The other control
flits wait in a queue of 8 entries, which release serves first. A flit that
is queued while its destination holds an ACK takes that ACK into its entry,
and release applies the ACK just before the flit. An ACK received in the
cycle before the flit counts as held. An ACK that arrives after the flit is
held and applied after it. The control flits of one destination therefore
take effect in their order of arrival, and the offer that a SYNC_REQ draws
starts behind every packet whose ACK arrived before it. A flit that finds the
queue full is dropped, and its sender repeats it.

Deadline
--------

The deadline of a destination is armed when the PHY port takes the head flit
of a new packet for it (``phy_tx_valid`` and ``phy_tx_ready`` high in cycle
``h``) while its deadline is not armed and the destination has not failed.
It becomes ``time_now`` of cycle ``h`` plus TIMEOUT and is written at the end
of cycle ``h + 1``. With PRESCALE at 0, ``time_now`` reaches it exactly
TIMEOUT cycles after ``h``.

* An ACK that frees packets and a BUSY re-arm it to ``time_now + TIMEOUT``, and
  so do a timeout pick and an offer pick.
* Resent heads and offers do not arm it.
* It is disarmed when an ACK empties the window of a synced destination, when
  the matching SYNC_ACCEPT arrives with the window empty, when a pick finds a
  synced destination with an empty window, and when the destination fails.
* An arm and a disarm in the same cycle leave it armed.

Timeouts and path failure
-------------------------

A destination expires when its deadline is armed and ``time_now`` has reached
it. The compare is wrap-safe (``(time_now - deadline) mod 65536 < 32768``). A
destination with an offer due asks for a pick at once, without a deadline.
A failed destination waits until the discard has emptied its window, because
the offer starts at the head. The timer scan picks one requesting destination
per cycle, round robin.

At a timeout pick:

* A synced destination with an empty window is only disarmed.
* The retry count is taken as 0 if the progress flag is set. If the count has
  reached RETRY_LIMIT, the destination fails (below). Otherwise it is
  incremented. A destination therefore gets RETRY_LIMIT resends after its
  last progress and fails at the next timeout, for every limit from 0 to 15.
  The 4-bit count saturates at 15, so the test is made on the count before
  the increment.
* Otherwise the window is resent go-back-N from the head. An unsynced
  destination sends its offer again ahead of the resend, with the start
  sequence equal to the head sequence.
* If the progress flag is clear (no progress since the previous timeout), the
  current path is declared failed and the resend goes out on the other path.
  If the other path is marked failed too, both marks clear and the path
  toggles all the same.
* The progress flag is then cleared. Its reset value is 1, so the first
  timeout after a reset or after progress resends on the same path, and a
  single lost or corrupted flit does not move a destination off a working
  path.

In release 1.1 a timeout pick can also fail the destination by the busy limit
(Busy limit). The pick's decision for both rules rests on one sample of each
limit, which the entry and lnk_resend share (Timeout path).

An offer pick (an offer due after a SYNC_REQ or a resync command) sends the
offer with the start sequence equal to the head sequence, then resends the
window. It clears the retry count and re-arms the deadline, and the path
stays.

The resend reads the window from the head to the tail as they stood at the
pick. Packets admitted later go out as new packets. Each packet read back is
checked against the head sequence of that moment, and a packet that release
has freed meanwhile is not sent. The resend pointer follows the slot of every
packet read back, and room counts from it while the resend is active, so
injection never reuses a slot that the resend has still to read. Because the
window is written only as flits are sent, every slot that a resend reads holds
the flit it frames.

Busy acks
---------

A receiver whose buffer cannot take a packet drops it and sends BUSY at once.
BUSY frees slots like an ACK, re-arms the deadline and sets the progress
flag, so the next timeout counts retries from 0 and the path stays. A receiver
that stays busy therefore does not make the sender fail a path, nor in release
1.0 a destination.

In release 1.0 this backpressure is intended. The link is lossless, so a
consumer that stops taking packets stops its senders, as credit flow control
would. When the fabric behind a port holds ``fab_out_ready`` low for good,
each side sees the following:

* The receiving port keeps ``fab_out_valid`` high with ``fab_out_ready`` low,
  and RX_BUSY_DROPS climbs.
* Each sender keeps its window for that chip full and resends it at every
  timeout. TX_TIMEOUTS and TX_RESENT_FLITS climb, TX_DEST_FAILS does not, and
  the next packet for that chip holds its injection queue, so ``fab_in_ready``
  stays low for every destination. In release 2.0 the packets for that chip
  wait in the injection queue while the other destinations go on, until the
  chip holds QUEUE_CAP chunks there. Its next packet at the head of the
  fabric stream then holds ``fab_in_ready`` low in the same way (Injection
  queue).

The software of the receiving chip owns the stalled consumer, and it clears
CTRL.enable on that port (or holds its core reset). The port then answers
nothing, so every sender fails the destination RETRY_LIMIT + 1 timeouts after
the last BUSY, discards its window, drops and counts later packets for it, and
injection to the other destinations resumes.

Release 1.1 behaves the same way while the receiving chip's STALL_TIME or the
sending chip's BUSY_LIMIT is 0, and bounds the wait with the busy limit
otherwise.

Busy limit
----------

Release 1.1 lets a sender tell a consumer that has stalled from one that is
only busy, and fail the first. The receiver flags its BUSY flits once its
consumer has taken nothing for STALL_TIME ticks, and the sender fails a
destination at the (BUSY_LIMIT + 1)-th timeout since its last free at which
flagged BUSYs were the only answers. A BUSY without the flag keeps its release
1.0 meaning.

The receiver forms the flag in lnk_rx_buffer from registered samples of its
two fabric ports, so the flag is off the port timing paths:

* waiting_seen samples whether the delivery port waits (``fab_out_valid``
  high, ``fab_out_ready`` low), and inject_seen whether the injection port
  holds a flit back (``fab_in_valid`` high, ``fab_in_ready`` low). Both
  show the previous cycle.
* A tick is seen in the first cycle of each new value of ``time_now``, as a
  change of its bit 0 against a copy registered one cycle earlier.
* stall_ticks (16 bits) clears in every cycle in which waiting_seen is low.
  While waiting_seen is high, it adds one at each tick at which inject_seen
  is low, saturating at 0xFFFF, and holds at a tick at which inject_seen is
  high.
* The stall flag is set at the end of a cycle in which waiting_seen is high,
  STALL_TIME is not 0 and stall_ticks has reached STALL_TIME. It stays set
  while waiting_seen stays high, whatever the injection port does. After the
  first cycle without a wait (a transfer at ``fab_out``, or
  ``fab_out_valid`` low) the flag still reads set for one more cycle and is
  clear from the cycle after that.
* Writing STALL_TIME = 0 stops new flags. A flag that is already set stays
  until the wait ends.
* The ack coalescing samples the flag when it takes a BUSY for sending, and
  the flag travels with the request into bit 186 of the BUSY flit. ACK,
  SYNC_REQ and SYNC_ACCEPT never carry it.

Take a wait of W cycles, numbered 1 to W, with the injection port free
throughout. Only the ticks seen in cycles 2 to W count towards the flag. The
one of cycle 1 meets a waiting_seen that still shows the cycle before the
wait, and one seen in cycle W + 1 raises the count too late, because in the
next cycle waiting_seen shows cycle W + 1, the first without a wait. Ticks
are PRESCALE + 1 cycles apart, so these W - 1 cycles hold either
floor((W - 1) / (PRESCALE + 1)) or ceil((W - 1) / (PRESCALE + 1)) of them,
depending on where the wait starts against the time base. Hence:

* a wait of at most (STALL_TIME - 1) x (PRESCALE + 1) + 1 cycles never sets
  the flag,
* a wait of STALL_TIME x (PRESCALE + 1) + 1 cycles or more always sets it,
  at the latest STALL_TIME x (PRESCALE + 1) + 2 cycles after the wait's
  first cycle,
* with PRESCALE at 0 these are STALL_TIME and STALL_TIME + 1 cycles.

A tick at which inject_seen is high is not counted, so backpressure at the
injection port can only lengthen the time to the flag. It never sets a flag
that the bounds above would not set.

The injection term keeps a chip whose consumer waits on its own injection
from being flagged. In the chained case chip B's consumer takes nothing
while B's injection is held behind a packet for a stalled chip C. B's count
holds at every tick while its injection waits, so B is not flagged while C
holds it. Once B fails C, B's injection drops the packets for C and moves,
B's consumer resumes, and its first transfer clears the count (Busy limit
settings).

The count holds rather than restarts. With a restart, a chip whose fabric
keeps its injection queue full, for example by injecting faster than the
link carries, would clear the count at every flit held back, and a consumer
that stops for good at such a chip would never be flagged. With the hold,
such backpressure only slows the count, while a chip whose injection waits
at every tick, as in the chained case, still never counts.

The sender counts per destination in lnk_dest_table:

* A BUSY with the flag that frees nothing sets busy_stalled. Any other answer
  sets busy_other: a free by ACK or BUSY, flagged or not, and a BUSY without
  the flag. An ACK that frees nothing sets neither.
* Every pick of the destination clears busy_stalled and busy_other. An answer
  applied in the cycle of a pick counts for the next pick.
* In every cycle busy_at_limit registers whether BUSY_LIMIT is not 0 and
  busy_count has reached it.
* A timeout pick of a destination that has not failed qualifies when
  busy_stalled is set and busy_other is clear.
  At a qualifying pick the destination fails if busy_at_limit is set, so the
  count is tested before the increment, against BUSY_LIMIT as it stood in
  the cycle before the pick. Otherwise busy_count is incremented, saturating
  at 15. With BUSY_LIMIT = N the destination therefore fails at the (N +
  1)-th qualifying pick since the count was last cleared, for every N from 1
  to 15.
* The compare is registered so that the give-up stays one gate deep beside
  the retry compare in the entry update. It still sees the count of the
  pick, because the count never changes in the cycle before a qualifying
  pick. A clear by a free or a resync also sets busy_other or offer_due,
  either of which keeps that pick from qualifying, and a destination is
  never picked in two consecutive cycles.
* busy_count clears at a free by ACK or BUSY, an offer pick, a resync and a
  busy failure. A failure at the retry limit leaves it, and the resync or
  offer pick that ends that failure clears it.
* The count runs whatever BUSY_LIMIT is, also while BUSY_LIMIT is 0, where it
  saturates at 15. A limit written while a destination is being counted applies
  to its count so far, from the first pick whose previous cycle sees the new
  value.
* A failed destination is not counted. Flagged BUSYs that arrive after a
  failure has discarded the window still re-arm the deadline, and the picks
  that follow find an empty window. Without this rule such a pick could
  raise the count or set BUSY_FAILED on a destination that the retry limit
  failed. Any other pick that finds a synced destination with an empty
  window never qualifies, because the free that emptied the window set
  busy_other.
* A busy failure is a failure as at the retry limit (Failed destinations),
  counted in TX_DEST_FAILS. It also sets the destination's BUSY_FAILED flag
  and counts in TX_BUSY_FAILS, also when the retry limit is reached at the
  same pick.
* BUSY_FAILED is cleared by a resync of the destination and by a core reset.
  FAILED still clears at the matching SYNC_ACCEPT, so BUSY_FAILED can stand
  alone after a destination has recovered through a SYNC_REQ.
* Apart from the count, a flagged BUSY acts as in release 1.0. It re-arms
  the deadline and sets progress, and the path stays. Timeouts without any
  answer follow the retry rule.

A sender with BUSY_LIMIT = 0 fails no destination by the busy rule, and a
receiver with STALL_TIME = 0 never flags a BUSY. The busy limit acts between a
sender with BUSY_LIMIT set and a receiver with STALL_TIME set. At the reset
values, both 0, the port behaves as release 1.0 apart from the single retry
decision.

Failed destinations
-------------------

When a destination fails, its window is discarded (the head moves to the
tail, and the flits are counted in TX_DISCARDED_FLITS) and its deadline is
disarmed. Later packets for it are accepted from the fabric, dropped and
counted in TX_DROPPED_PACKETS, so that they do not block injection. In
release 2.0 the packets that wait for it in the injection queue are dropped
as well and counted in TX_QUEUE_FREED too (Failure and flush). FAILED_LO
and FAILED_HI show the flags, and in release 1.1 BUSY_FAILED_LO and
BUSY_FAILED_HI show which of the failures the busy limit made. At the failure
offer_seq is set to the next sequence at once, because the discard reaches the
head a few cycles later and an accept of the discarded window must not match
in between.

A failed destination keeps its sync state and leaves the failed state on a
matching SYNC_ACCEPT (below). Because the head has moved, such an accept only
follows an offer sent after the failure. An offer is sent:

* after the resync command, the usual way back,
* after a SYNC_REQ, which makes a failed, synced destination unsynced,
* after the first mismatched SYNC_ACCEPT of an unsynced spell, for example a
  late accept of an offer that the failure discarded.

Each of these offers starts at the head sequence, which after the discard is
the sender's next sequence. The receiver re-bases or slides up to it.

Sessions and sync
-----------------

The session is a 3-bit number that software writes into CTRL together with
enable. After every core reset of the port software uses the previous session
plus one, modulo 8. Heads and control flits carry it.

Sender side:

* After a core reset every destination is unsynced. When a packet is admitted
  for an unsynced destination with an empty window, the sender first sends
  SYNC_OFFER with the start sequence equal to that packet's sequence, then
  sends the packet without waiting.
* The offer is sent again at each timeout, ahead of the resend, until a
  matching SYNC_ACCEPT arrives. The destination is then synced and its failed
  flag clears.
* A SYNC_ACCEPT matches when it carries the sender's session, its sequence
  equals the start of the latest offer (offer_seq) and the head sequence still
  equals that start. A failure or a resync that discards flits moves the
  head, so a late accept of an offer made before it never matches. The
  receiver that sent it is waiting for sequences that are gone.
* A SYNC_REQ with the sender's current session makes a synced destination
  unsynced, and an offer pick follows. A SYNC_REQ for a destination that is
  already unsynced (an offer is pending) is ignored, to avoid a burst of
  offers.
* Any other SYNC_ACCEPT with the sender's session is a mismatched accept. It
  makes the destination unsynced and an offer due. For a synced destination
  only a sequence other than offer_seq counts, because acks move the head on
  and a repeated accept of the latest offer is harmless. The offer pick sends
  a new offer with the start equal to the head sequence, and the receiver
  slides up to it (below). This recovers a receiver that was reset and then
  re-based by a delayed older offer, and one that took an offer whose window
  was then discarded, as long as its SYNC_ACCEPT arrives.
* Only the first such accept in an unsynced spell makes an offer due. Later
  ones are ignored until a matching SYNC_ACCEPT or a resync, so accepts of
  superseded offers cannot chain into one offer, and one resend, after
  another. A destination that is failed and synced ignores them and waits for
  a resync or a SYNC_REQ.

Receiver side, per source: a valid flag, the stored session, the base (next
expected sequence) and a 256-bit bitmap.

* SYNC_OFFER. If the source is not valid, or the offer's session is newer
  (``(offer - stored) mod 8`` in 1 to 3), the receiver re-bases (session and
  base from the offer, bitmap cleared, valid set) and sends SYNC_ACCEPT.
* An offer with the stored session whose start is 1 to 2047 ahead of the base
  slides the bitmap. The base becomes the start and the bitmap shifts by the
  distance (``start - base``), so the bits above the start are kept. At a
  distance of 256 or more the bitmap is cleared. The base then advances over
  the leading run of set bits, as after a commit. A resync needs the move,
  because the sender discarded sequences that the receiver never got. The
  kept bits matter after a re-base on a delayed offer, because packets above
  the sender's head may already be delivered, and the go-back-N resend must
  find them as duplicates. An offer with the stored session at or behind the
  base leaves the state unchanged, so a resent offer changes nothing. Both
  are answered with SYNC_ACCEPT.
* SYNC_ACCEPT echoes the accepted offer's start sequence and session.
* An offer with an older session (difference 4 to 7) is dropped and counted
  in RX_SESSION_DROPS.
* Data head. If the source is not valid or the session differs from the
  stored one, the packet is dropped, counted in RX_SESSION_DROPS and answered
  with SYNC_REQ carrying the session seen. A data head never re-bases.
* Otherwise the offset ``seq - base`` (modulo 4096) decides. An offset of 2048
  or more is behind the base, a duplicate. An offset of 0 to 255 is a
  duplicate if its bitmap bit is set and is accepted if not. An offset of 256
  to 2047 is too far ahead, dropped and counted in RX_FAR_AHEAD without an
  ack. Duplicates are dropped, counted in RX_DUPLICATES and acked at once.
* An accepted packet that does not fit in the receive buffer is dropped,
  counted in RX_BUSY_DROPS and answered with BUSY at once.
* A packet commits when its last flit arrives with a good CRC. Its bit is set
  and the base advances over the leading run of set bits. The bitmap shifts,
  so bit ``i`` always stands for sequence ``base + i``.
* Heads and control flits from a chip at or above DESTS are dropped and
  counted in RX_SESSION_DROPS without a reply.

One ack request per source is pending at a time. A newer request for the same
source replaces an older one that has not been sent.

Every packet is delivered exactly once, except across a core reset of the
receiver (Known limits). On a link without loss or
reordering, the packets of one source are delivered in sequence order. After
a loss they are not, because the bitmap accepts packets ahead of the base and
delivery follows the order of arrival, with the resent packet last.

Known limits
------------

Four limits remain in the protocol, and the design keeps them.

* A receiver that is reset and then re-based by a delayed offer of the
  sender's current session can stay apart from the sender. If the offer is a
  copy of the sender's latest offer, its SYNC_ACCEPT echoes offer_seq and the
  synced sender takes it as a duplicate. If the offer is an older one and its
  SYNC_ACCEPT is lost, the sender does not offer again either. In both cases
  the ends stay apart until the next packet drives the destination to failure
  and software writes RESYNC. An accept of an older offer that does arrive
  brings the ends together through the mismatched accept rule above.
* A receiver that sees a sender reset four times without an accepted offer in
  between takes the sender's session as older and drops its offers from then
  on, until the receiver itself is reset.
* A core reset of the receiver delivers some packets twice. The receiver
  keeps no state across the reset, so packets that it delivered before the
  reset, and whose ack had not reached the sender, stay in the sender's
  window. After the sync the sender resends them and they are delivered
  again. With the reset ACK_CFG these are at most 3 packets per source, plus
  any whose ack was still on its way or lost. The copies of a resend whose
  offer and packets are still on the way at the reset are delivered again
  too, although the sender has their acks, because that delayed offer of the
  sender's current session re-bases the receiver and the copies behind it
  commit. No other packet is delivered twice. For this reason the message
  model checks single delivery only between two resets of the receiver.
* In release 1.0 a consumer that stalls for good stops every sender that has
  a packet for its chip, until software disables its port (Busy acks).
  Release 1.1 bounds that time where the ports are set for the busy limit.

Release 1.1 adds these limits of the busy limit:

* A resync of a destination whose consumer is still stalled refills its
  window, because the stalled chip's dedup still answers the offer, and
  injection blocks again until the senders fail the destination once more.
  The stall flag is still set, so this takes at most (BUSY_LIMIT + 2) x
  (TIMEOUT + R) ticks (Busy limit settings). BUSY_FAILED tells software to fix
  the consumer before it resyncs (design review E5).
* A release 1.0 chip ignores bit 186 and never sets it. A 1.0 sender waits
  for a stalled 1.1 chip as before, and a 1.1 sender never fails a stalled
  1.0 chip by the busy rule.
* A chip whose injection port holds a flit back at every tick gains no stall
  time, whatever its consumer does. A cycle of chips, each with its consumer
  waiting on its own injection and the injection held behind a packet for
  the next chip of the cycle, therefore stays blocked as in release 1.0
  until software disables one of the ports. A consumer that stalls for good
  inside such a cycle stays blocked in the same way, unless its chip had
  counted STALL_TIME ticks by the time its own injection began to hold a
  flit back at every tick. A flag set by then stays while the injection
  waits, the senders fail the chip, and the cycle opens. The message model
  shows the blocked case (Protocol models).
* The chained chip (Busy limit) is kept from the count only while its fabric
  keeps the refused flit offered. A tick after a cycle with ``fab_in_valid``
  low is counted, so a fabric that withdraws a refused flit and offers it
  again lets the chip gather stall time while it waits behind another chip.
  The chip can then be flagged and failed by its senders before it fails the
  chip that holds it (Busy limit settings).

Framing on receive
------------------

* Idle flits are ignored wherever they appear.
* A head with a good CRC and a length of 2 to 9 starts a packet of that many
  flits. A head with another length is dropped.
* A body flit outside a packet is dropped.
* A flit with a bad CRC is dropped and counted in RX_CRC_ERRORS. The packet it
  belongs to is dropped too, and framing resumes at the next good head.
* A head or a control flit inside an unfinished packet drops that packet. The
  new head starts its own packet, and the control flit is processed.
* Heads and control flits whose dst is not CHIP_ID are dropped without a count.

Resync command
--------------

Writing a destination number to RESYNC makes it unsynced, discards a window
that still holds flits (counted) and makes an offer due, even with an empty
window. The offer goes out at the next pick with the start sequence equal to
the destination's next sequence, and the path is loaded from PATH_INIT with
both path-failed marks cleared. The failed flag clears when the matching
SYNC_ACCEPT arrives. The offer is resent at each timeout and counts towards
the retry limit like a resend. At the limit the destination fails (again) and
the offer stops. Software can then write RESYNC once more. A resync of a
destination at or above DESTS is ignored, and so is a PATH_CLEAR. In release
1.1 a resync also clears the destination's busy count and BUSY_FAILED flag.
In release 2.0 a resync leaves the destination's packets in the injection
queue, in order, and they go out behind the offer.

Enable
------

CTRL.enable is cleared by a core reset. The port runs only while enable is set
and the dedup clear walk has finished. While it does not run:

* ``fab_in_ready`` is low,
* nothing is sent on the PHY port,
* every received flit is ignored (not delivered, not acked, not counted),
* packets already in the receive buffer are still delivered,
* every destination's path follows PATH_INIT. A resend decided while the
  port does not run keeps the path of its pick,
* the time base and the timer scan keep running, so a destination whose
  deadline passes is still picked and its pick decided (Timeout path). Its
  resend waits until the port runs again once the resend queue is full, and
  later picks wait behind it,
* in release 2.0 the injection queue keeps its packets, and they go out once
  the port runs again.

Clearing enable stops both ports at once, inside a packet too, and a packet
being received is dropped. A packet cut on the PHY port reaches the far end
without its tail and is recovered by the resend. Software should therefore
clear enable only while the port is idle. This is a known limit, not a
checked case.
After a core reset and whenever the port starts to run, injection accepts and
discards flits until the first flit marked head (kind 1 in
``fab_in_data[223:222]``).

Units and pipeline
==================

Every RAM, clock gate and synchronizer sits behind a wrapper (``lnk_sram_*``,
``lnk_icg``, ``lnk_sync``, ``lnk_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - job
   * - lnk_inject
     - core_clk
     - injection framing, one packet of look-ahead, room and destination
       checks, drops for failed destinations, chips at or above DESTS and
       illegal lengths. In release 2.0 framing, drops and the write stage
       into the injection queue, with admission by free chunks and the cap
   * - lnk_inject_queue
     - core_clk
     - release 2.0 only: the injection queue's 4 macros, free map, packet
       lists per destination, head advance and reader
   * - lnk_dest_table
     - core_clk
     - DESTS entries in flops, ports for injection, release and the timer,
       and in release 1.1 the busy count and the give-up decision of a pick.
       In release 2.0 also the fit flags and the reservation counts
   * - lnk_tx_window
     - core_clk
     - retransmit data and slot metadata, writes of sent flits, resend and
       release reads
   * - lnk_timer_scan
     - core_clk
     - time base and prescaler, DESTS deadline compares, round-robin pick
   * - lnk_resend
     - core_clk
     - sync offers, go-back-N resend, path choice, retry limit (in release
       1.1 from the limit and busy give-up sampled by the table), 4-entry
       resend queue
   * - lnk_release
     - core_clk
     - latest ACK of each destination, queue of the other received control
       flits with the ACK that each one found held, frees whole packets from
       the head slot, discards and resync commands, and in release 1.1 the
       flag of a received BUSY
   * - lnk_tx_arb
     - core_clk
     - picks control flits, resends and new packets, header, CRC, PHY port.
       In release 2.0 also the round-robin pick over the fit flags and the
       pick queue
   * - lnk_lane_rx (x4)
     - rx_clk<i>
     - marker search and lock, write side of the elastic buffer
   * - lnk_lane_sync (x4)
     - core_clk
     - read side of a lane's elastic buffer
   * - lnk_deskew
     - core_clk
     - 32-word FIFO per lane, alignment at the markers, flit assembly under
       both groupings where the markers allow two
   * - lnk_flit_check
     - core_clk
     - CRC check under both groupings, kind decode, framing, the settling
       grouping to the deskew
   * - lnk_dedup
     - core_clk
     - per-source base and session in flops, bitmaps in the macro, clear walk
   * - lnk_rx_buffer
     - core_clk
     - 512-flit buffer, commit and rewind, delivery port, and in release 1.1
       the stall flag
   * - lnk_ack_coalesce
     - core_clk
     - per-source ack state and requests to the arbiter, and in release 1.1
       the stall flag of a BUSY request
   * - lnk_apb_regs
     - apb_clk, core_clk
     - APB slave, toggle handshake, registers and counters

The transmit units are grouped in ``lnk_tx_core`` and the core-clock receive
units in ``lnk_rx_core``. In release 2.0 the injection queue is instance
``u_queue`` of ``lnk_tx_core``. The four ``lnk_lane_rx`` sit directly under
``lnk_port`` because they are placed at the west edge in their own clock.

Egress
------

The egress chooses per packet, at packet boundaries. Control flits come first,
then resends and sync offers, then new packets. A class that has been passed
over 8 times goes first at the next boundary, so that no class starves.
During the sustained workload the PHY is ready in 20 of every 27 cycles and
every one of those cycles must carry a flit (see the throughput figures
below).

The egress has three stages:

* Stage A makes the choice and fills the header. A new head claims its
  sequence and slots in the destination table in the cycle it issues into
  this stage, and the window write of every new flit is driven from it.
* Stage E computes the CRC-32 as two 112-bit parity halves.
* The output register combines the halves and drives ``phy_tx_data``. It has
  a 3-entry skid queue behind it.

In release 2.0 new packets come from the head of the pick queue of the
injection queue, and the order of the classes stays as above.

Issue into the stages runs on 4 credits, so ``phy_tx_ready`` reaches only the
output stage. ``phy_tx_valid`` is the output register's valid gated by enable
and by the core's synchronized reset.

Destination table update
------------------------

The update of a table entry takes one cycle and is visible to every port in
the next cycle. Injection, ack release and the timer scan can hit the same
destination on consecutive cycles, so it cannot be longer.

At DESTS of 64, through a 64:1 read mux, the 12-bit compare and a global
write enable, the loop would need about 760 to 820 ps at SS against about 684
ps available. The loop is therefore local to each entry (design review R7):

* Each port has a registered one-hot select, one flop per entry. The timer
  port's select is the scan's pick register, held through the resend.
* Every entry forms its own write enables from the selects and the ports'
  broadcast inputs.
* Room, the compares of a SYNC_ACCEPT's sequence with offer_seq and head_seq,
  and the test whether the head reaches the tail are computed inside the
  entry. The head sequence compared is the entry's own flop, so a free in the
  previous cycle is already seen.
* The read multiplexers are one-hot AND-OR trees with registered outputs and
  feed only the units.

In release 2.0 the loop stays inside each of the 64 entries. The broadcast
inputs of the three ports reach twice as many entries as at 32. Layout
repair buffers them as trees over the entries, and the 64:1 reads stay
registered.
The room for the injection port is computed once there, on the pointers of
the selected entry (record 21). The fit flags of the injection queue bring a
room compare back into every entry (Pick and reservation).

Each field has an owner port, listed in the destination table below, so
updates by two or three ports in one cycle merge. Where a second port also
touches a field, a fixed rule decides:

* For progress, offer_due and failed, a set wins over a clear.
* For the deadline, an arm wins over a disarm. Every arm writes the same
  broadcast value (``time_now + TIMEOUT``).
* For offer_seq, the timer wins over injection.
* For path and path_failed, the reload from PATH_INIT and PATH_CLEAR win over
  the timer.

Release 1.1 adds these rules for its fields, where a pick, an update of the
release port (a free, a BUSY or a resync) and injection meet on one
destination in one cycle:

* busy_stalled and busy_other are set by release and cleared by the timer at
  every pick. A set wins, so an answer applied in the cycle of a pick counts
  for the next pick.
* busy_count is incremented by the timer at a qualifying pick and cleared by
  the timer (an offer pick, a busy failure) and by release (a free, a
  resync). A clear wins over the increment. busy_at_limit follows the count
  one cycle later.
* busy_failed is set by the timer at a busy failure and cleared by release
  at a resync. A set wins, as for failed, so a busy failure in the cycle of
  a resync leaves BUSY_FAILED and FAILED set and is counted. The resync's
  offer and its matching accept then clear FAILED only.
* Injection touches none of them.

Decisions taken by the timer in a cycle use the values read at its start.

Timeout path
------------

From the cycle in which ``time_now`` reaches the deadline (with PRESCALE at 0)
to the cycle in which the first resent flit is valid on ``phy_tx_*`` with
``phy_tx_ready`` held high, at most 12 cycles may pass when no other flit
competes. The design takes 10 cycles, and 11 when an offer must go first or
when the egress took a new flit in the cycle before, at either size of DESTS,
because the 64 compares and the 64-way pick of release 2.0 stay in cycles 0
and 1. The testbench measures it as the figure ``timeout_cycles``. The
injection queue of release 2.0 is not on this path.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - stage
     - unit
   * - 0
     - ``time_now`` equals the deadline, DESTS compares, registered
     - lnk_timer_scan
   * - 1
     - round-robin pick, registered one-hot
     - lnk_timer_scan
   * - 2
     - table update of the pick, timer port read
     - lnk_dest_table
   * - 3
     - resend decision (offer, resend, fail)
     - lnk_resend
   * - 4
     - bank address to the macro pins
     - lnk_tx_window
   * - 5
     - macro read and 8:1 bank mux, registered
     - lnk_tx_window
   * - 6
     - return check into the 4-entry resend queue
     - lnk_resend
   * - 7
     - stage A, header filled
     - lnk_tx_arb
   * - 8
     - stage E, CRC halves
     - lnk_tx_arb
   * - 9
     - CRC combined into the output register
     - lnk_tx_arb
   * - 10
     - first resent head valid on ``phy_tx_*``
     - lnk_tx_arb

The two spare cycles are not meant for a deeper window read. The macro read
into the channel register takes about 320 ps and the CRC over 224 bits about
450 ps, both within one cycle.

Release 1.1 makes one give-up decision from one sample of each limit:

* In cycle 1 every entry registers busy_at_limit from BUSY_LIMIT and its
  busy count (Busy limit).
* In cycle 2 the entry of the pick decides with busy_at_limit, its busy
  flags, its retry count and RETRY_LIMIT as the register holds it in that
  cycle. The table registers that RETRY_LIMIT (tmr_rd_limit) and the entry's
  busy give-up (tmr_rd_busy) with the rest of the timer port's read.
* In cycle 3 lnk_resend decides from the read alone. It gives up when the
  pick has no offer due, is not spurious, and either tmr_rd_busy is set or
  the retry count (0 after progress) has reached tmr_rd_limit. It no longer
  reads RETRY_LIMIT.

Both units thus decide alike, whatever is written to RETRY_LIMIT or
BUSY_LIMIT meanwhile. A write of BUSY_LIMIT applies to a pick if the register
holds the new value in cycle 1, and a write of RETRY_LIMIT if it holds it in
cycle 2. A later write applies from the next pick. The timeout path keeps its
length.

In release 1.0 the entry decides in cycle 2 and lnk_resend again in cycle 3,
each against RETRY_LIMIT as it stands in its own cycle, so a write that
changes the limit between the two splits the decision (design review E2).
With retries at 3, progress clear and the limit written from 4 to 3 at the
end of cycle 2, the entry arms a resend while lnk_resend discards the window.
The entry then stays resending with room counted from a stale resend
pointer, nothing is admitted for it again, no deadline is armed, FAILED shows
nothing, and its queued packet holds ``fab_in_ready`` low for every
destination.

Lane boundary
-------------

Each ``lnk_lane_rx`` runs on its own rx_clk and meets the core side only
through the signals below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - signal
     - dir
     - meaning
   * - rx_data, rx_valid
     - in
     - lane word from the port
   * - am_interval
     - in
     - AM_INTERVAL, static, synchronized inside
   * - core_rst_n
     - in
     - level of the core's synchronized reset, synchronized inside
   * - rd_gray[3:0]
     - in
     - read pointer of the core side, Gray-coded, synchronized inside
   * - wr_gray[3:0]
     - out
     - write pointer, Gray-coded, from a plain register into the core-side
       synchronizer
   * - words[519:0]
     - out
     - the 8 entries of ``{marker, data}`` in rx_clk flops, each loaded
       through a clock gate
   * - locked
     - out
     - lane lock, synchronized on the core side

Receive pipeline
----------------

* Lane. An input register, the marker compare, then the entry and
  ``wr_gray`` are written at the third rx_clk edge. A lane locks after two
  markers exactly AM_INTERVAL words apart and loses lock after two expected
  markers in a row are missing. While locked, the marker flag follows the
  expected position, so a single corrupted marker still aligns.
* Lane sync. A 2-flop synchronizer of the write pointer, and the pop into the
  word register.
* Deskew. The FIFO write, then the flit register, which holds the flit under
  both groupings where the markers allow two. The FIFOs are flushed while any
  lane is unlocked, and markers are discarded here. Which grouping a flit
  passed under alone comes back from the flit check in a register after the
  classification stage.
* Flit check. Three stages: four partial CRC syndromes of each grouping's
  flit, the choice of the flit that passes and the classification, and the
  framing.
* Dedup. E1 takes the state snapshot and drives the macro address, E2 picks
  the bit with the registered offset (design review R12) and E3 decides. Commit
  normalization follows in N1 (trailing ones) and N2 (coarse shift, where
  base, session and valid are written), then the macro write. Back-to-back
  packets from one source are handled by forwarding the first one's result
  into the second one's check.
* Slide. An offer reads the bitmap in E1 like a head. A slide of fewer than
  256 sets the bits below the start and passes through N1 and N2 like a
  commit, so the same shifter moves the base to the start and on over the
  leading set bits. A slide of 256 or more clears the bitmap as a re-base
  does.
* Bitmap port. The macro has one port. Reads of heads and offers go first,
  and a write waits in a register with forwarding. A slide can follow a
  commit in the next cycle, so a waiting write that meets a newer one while a
  read holds the port moves to a second register and is written at the next
  free cycle. Only a third write before then takes the port from a read. A
  head then drops its packet, an offer is dropped without SYNC_ACCEPT, and
  the sender repeats either at its timeout.
* Receive buffer. An insertion register, a 2-entry write queue, the read
  request register, the macro read, and a head register on the port with two
  spare entries. A committed packet reaches ``fab_out_valid`` 3 cycles after
  its commit.
* Ack coalescing. A pick from a window of 8 sources, clear and capture, and
  the ack request register. It makes at most one request every 2 cycles, and
  an ack that is due by age can leave up to DESTS + 3 cycles late. SYNC_REQ
  and SYNC_ACCEPT replies wait in a 4-entry queue. A reply that finds the
  queue full is dropped, and the far end repeats its offer or its head.

The receive buffer is two banks (even and odd flit address). A packet's flits
are written as they arrive and become visible at commit, so a dropped packet
rewinds the write pointer. Reads have priority. A read yields only when both
queued writes wait for its bank (design review R3), so a backlog drains while flits keep
arriving at line rate.

Injection queue
===============

Release 2.0 writes every injected packet into a queue in memories of its
own, and the egress sends the head packet of any destination whose window
has room for it. A destination that waits for acks then holds only its own
packets, where in releases 1.0 and 1.1 the packet at the head of the one
injection stream holds every destination (Window and round trip). The order
of packets to one destination is kept, and the order across destinations is
free. Releases 1.0 and 1.1 keep their 12-flit queue in flops.

The queue is ``lnk_inject_queue``. Its pool holds QUEUE_FLITS flits, a
parameter of ``lnk_port`` passed to ``lnk_tx_core``, injection, the queue,
the arbiter and the register bank. It is 512 by default, chosen by the
round-trip run (Injection queue sizes), and 1,024 still builds. Space is
taken in chunks of 4 flits, 128 chunks at 512 flits, so a chunk number has 7
bits (256 chunks and 8 bits at 1,024). A packet of L flits takes ceil(L / 4)
chunks, one to three for lengths of 2 to 9. Occupancy and the cap are
counted in chunks.

Storage
-------

* The pool has BANKS = QUEUE_FLITS / 256 banks, 2 at 512 flits and 4 at
  1,024. Each bank is two ``lnk_sram_256x128`` side by side for a row of 256
  bits, ``g_bank[b].u_data_low`` for row bits [127:0] and
  ``g_bank[b].u_data_high`` for [255:128], so the macros are
  ``u_tx_core.u_queue.g_bank[b].u_data_low.u_macro`` and
  ``u_tx_core.u_queue.g_bank[b].u_data_high.u_macro``, 4 at 512 flits.
* Flit ``k`` of chunk ``c`` (``k`` 0 to 3) lies in bank ``k mod BANKS`` at
  row ``c * (4 / BANKS) + k / BANKS``. At 512 flits the row is ``{c, k[1]}``
  and every row of the four macros is used. The flits of a packet pass
  through the banks in turn.
* A row holds the flit's 222 payload bits in [221:0]. The egress regenerates
  the kind and the CRC, so the 34 bits [255:222] are spare. In a packet's
  first flit, bits starting at 222 and at 230 carry the numbers of its
  second and third chunks.
* Free chunks are a map of one bit per chunk and a prefetch of 4 free chunk
  numbers, which a finder of two levels of 16 refills at one number a cycle.
* Each destination has in flops the first chunk of its head packet (7
  bits), the head packet's length (4), a head valid flag, the first chunk of
  its tail packet (7), the chunks that it holds for the cap (9) and a flush
  flag, 29 bits in all.
* Each chunk has in flops the first chunk (7 bits) and the length (4) of the
  next packet of the same destination. Only the entry at a packet's first
  chunk is used. It is written when the next packet is appended, through a
  clock gate of its own row.

The packets of a destination thus form a list in the order in which they
were taken from the fabric, from the head registers through the per-chunk
entries to the tail register.

Writing
-------

Injection keeps its input register and its framing, and its 12-flit queue
is removed. A write stage of two places follows the input register, so the
input register and the two places form an elastic stage of three flits. The
payloads of the two places wait in a small FIFO, and the control fields of
the front flit and of the one behind it have registers of their own.

* A head at the front of the write stage is admitted when the prefetch holds
  ceil(L / 4) free chunks, its destination holds fewer than QUEUE_CAP chunks
  (or QUEUE_CAP is 0), and the bank of its first flit is not read in that
  cycle. Every chunk of the packet is allocated in that cycle and counts for
  the destination from then on, and the first flit is written in the same
  cycle with the numbers of the further chunks.
* The drop check (length, chip range, flush or failed) and the cap check
  are made one cycle ahead for both flits that can be at the front next,
  and registered, so that the write enables of the macros come from
  registers and short logic.
* A head that is not admitted stays at the front, and the flits behind it
  wait.
* Body flits never wait for space, because their chunks were allocated with
  the head. Flit ``j`` is written in position ``j mod 4`` of chunk ``j / 4``.
* Reads have strict priority over writes, and a read never yields. A write
  whose bank is read in the same cycle waits in its place and is written in
  a later cycle in which the bank is free. An assertion checks that no write
  is lost.
* When the packet's last flit has been written, the packet is appended to
  its destination's list in the next cycle, and only then can the egress see
  it.

An append to an empty list writes the head registers. So does an append in
the cycle in which the list's only packet is picked, or later, because that
pick empties the list. Otherwise the entry at the tail packet's first chunk
takes the new packet's first chunk and length, and the tail register moves
to it. While a head advance runs the list holds a second packet, so an
append links behind the tail and never behind the packet whose link the
advance reads. An assertion checks this.

A packet for a failed destination, for a chip at or above DESTS or with an
illegal length is taken, dropped and counted in TX_DROPPED_PACKETS as in
release 1.1, and so is a packet for a destination whose flush flag is set.
Such a packet never enters the queue and needs no space, but its flits pass
through the write stage in order, so it waits behind a head that is not
admitted.

Because the check is registered, a head that reaches the front in the cycle
in which its destination fails is still admitted. It is then picked with the
drop bit and dropped at issue (Failure and flush).

Ready at injection
------------------

``fab_in_ready`` is registered, and the port takes a flit in every cycle in
which it and ``fab_in_valid`` are high. It is low:

* while the core is in reset, and after the reset until the prefetch holds
  three free chunk numbers (Resync, enable and reset, below),
* while the port does not run (Enable),
* while two writes wait in the write stage.

The last condition is how the stream stops when the packet at its head
cannot be admitted. When the pool has fewer free chunks than the packet
needs (the queue is full), or its destination holds QUEUE_CAP chunks or more
(the destination is at its cap), the head stays in the first place, the next
flit takes the second, and ``fab_in_ready`` falls. Two writes can also wait
for a few cycles while reads hold their banks (design review Q2). No other
condition lowers ``fab_in_ready``. A destination whose window is full no
longer stops the stream while the pool has space and the destination is
below its cap.

With two banks the reader, at one flit a cycle, holds the bank that the next
write needs about twice as often as with four. In a bench run with the
fabric offering a little less than the PHY takes (300 per mille idle
cycles, seed 1), 2,049 writes waited on a read against 1,100 with four
banks, and ``fab_in_ready`` was low in 1,563 of 13,913 cycles against 797.
The queue then held fewer packets, and the PHY sent 254.16, 255.32 and
253.91 Gb/s on seeds 1 to 3, against 256.26 with four banks (record 31).
The locked runs do not show this, because their fabric offers more than the
PHY takes.

The one fabric stream still has a wait of its own, because a packet whose
destination is at its cap holds the packets behind it for every
destination. The cap bounds how much of the pool one destination can take
before that happens.

Pick and reservation
--------------------

Each entry of the destination table registers a fit flag and a drop bit in
every cycle:

  fit = head_valid and not mask and (flush or failed or fit_room)

  fit_drop = flush or failed

Here head_valid and the head length describe the destination's head packet,
and mask is set by the arbiter while the destination's head registers
advance. The entry keeps reserve_tail, its tail pointer plus the flits of
its picked packets that have not yet claimed their slots, and fit_room holds
when the free space from the head less those flits, ``(head ^ WRAP) -
reserve_tail``, is at least the head length. While a resend is active the
same test is made from the resend pointer, so the smaller room counts, as in
Sending and acks.

The pick runs in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - P0
     - round-robin choice over the fit flags with the arbiter's mask, in two
       levels of 16, registered with the flag's drop bit
   * - P1
     - the destination's head chunk and length are read (64:1) into the
       pick queue, the table adds the length to reserve_tail unless the drop
       bit is set, and the packet leaves its list
   * - P2
     - the per-chunk entry of the picked packet is read (256:1 on a
       registered chunk number)
   * - P3
     - the head registers take the next packet
   * - P4
     - the table forms the destination's flag again, from the new head and
       the reservation
   * - P5
     - earliest next pick of the destination

The arbiter masks the destination from P1 to P3, and the table forms its
flag low in the same cycles, so no pick sees a stale head or misses the
reservation. The reservation is made in P1, one cycle after the choice, and
not in the choice's cycle as the injection queue plan put it (design review
Q1). The mask covers that cycle, and the round robin stays off the 64
adders. One destination is thus picked at most once in 5 cycles. A burst of
2-flit packets to a single destination leaves at 2 flits in 5 cycles (3 in 5
for 3-flit packets) until its window fills. At any real round trip the
window, not the pick, limits a single destination.

* The pick queue holds 4 entries, each with the destination, the first
  chunk, the length and the drop bit. The reader and the issue each take
  entries in order, and a place is reused only when both have passed it.
  Picks stop while it is full.
* A pick with the drop bit reserves nothing. The drop bit is the one
  registered with the flag that won, so a flag set by the failed flag, with
  an accept that clears failed before the pick, still gives a drop pick
  without a room check.
* The head's issue into stage A moves the tail by the packet's length and
  leaves reserve_tail as it is, so the reservation returns in the cycle in
  which the head claims its slots. A packet dropped at issue returns its
  length only if its pick reserved it.
* The fit flags and the pick sit off the data path. The head registers are
  read through a 64:1 multiplexer and the per-chunk entries through a 256:1
  multiplexer, with a register between the two reads.

The egress keeps its order of classes (Egress), and new packets come from
the head of the pick queue. The table's injection port serves that
candidate as in release 1.1. A sync offer goes first when the destination
needs one, the sequence, the slots and the send time are taken when the head
issues into stage A, and the window is written from stage A as the flits
pass (cut-through).

The reservation guarantees the room at every head issue. The egress still
waits on ``inj_room``, and an assertion checks that it never has to. A
second assertion checks that reserve_tail never runs more than a window (32
flits) ahead of the head.

Reading
-------

The reader reads the flits of the picked packets in pick order, one a
cycle, while the flits in its buffer and the read in flight number fewer
than 3. The bank multiplexer on the macro outputs writes a buffer of 3 flits
in flops, each entry behind a clock gate, which drives the arbiter's
new-packet inputs. The macro control pins come from the reader's registers.

* Flit ``j`` of a packet lies in the packet's chunk ``j / 4``. The second
  and third chunk numbers come from the spare bits of flit 0 when it lands,
  two cycles after its read, and the reader first needs the second one for
  flit 4.
* A head is shown to the egress only when the packet's next flit is in the
  buffer or arrives in the next cycle, so the packet streams to its end at
  one flit a cycle and ``phy_tx_valid`` never drops inside it. An assertion
  on the PHY port checks it.
* A chunk is freed when its last used flit has been read, and the
  destination's count of held chunks falls with it.
* A packet dropped at issue is read in full and its flits are discarded, so
  that its chunks are freed.

Assertions check that the free, prefetched and used chunks add up to the
pool, and that no chunk is freed twice or allocated while it is in use.

Failure and flush
-----------------

A packet leaves its destination's list when it is picked. When a
destination fails at the retry limit or the busy limit (the table's
failed_set), its flush flag is set. Every packet still in its list is then
fit without a room check, picked with the drop bit and dropped at issue,
until the list is empty, which clears the flag.

A packet dropped at issue takes no sequence and no slots. It is counted in
TX_DROPPED_PACKETS and in TX_QUEUE_FREED, and the reader frees its chunks.
This applies to a packet picked with the drop bit, and to a packet picked
before the failure whose destination is failed at its issue, as injection
checks the failed flag in release 1.1.

Packets that reach the front of the write stage while the destination's
flush flag or failed flag is set, as seen a cycle earlier, are dropped at
admission and counted in TX_DROPPED_PACKETS only. A packet admitted just
before the failure, or in its cycle, and appended after the flush has ended
meets the failed flag, so it is fit, picked with the drop bit and dropped at
issue like the others.

The injection queue plan freed a failed destination's unpicked packets at
once. Here a packet's second and third chunk numbers are only in its first
flit in the SRAM, so its chunks cannot be found in one cycle, and a second
place that frees chunks beside the reader would free the chunks of a packet
in the egress twice or hand them to the next packet (design review Q3). The
flush drains the list through the pick and the reader instead, and only the
reader frees chunks.

Resync, enable and reset
------------------------

* A RESYNC leaves the destination's queued packets in order. The window is
  discarded as in release 1.1, and the packets go out behind the offer.
* While enable is clear both ports stop as in release 1.1 (``fab_in_ready``
  and ``phy_tx_valid`` low). The queue keeps its packets, and picks stop
  once the pick queue is full. When the port runs again the packets go out,
  or are dropped at issue if their destination has failed meanwhile.
* A core reset clears every control flop, pointer, count and flag of the
  queue, the pick queue, the mask and reserve_tail, and the queued packets
  are lost with the windows. Data registers that a valid bit qualifies (the
  per-chunk entries, payloads, the flit buffer, the prefetch) are not reset.
  The free map returns to all free in the first cycle of the reset, and the
  prefetch holds three free chunk numbers a few cycles after it ends.
  ``fab_in_ready`` rises only after that, and in release 2.0 the transmit
  side sees CTRL.enable only once the dedup clear walk has ended (Minimum
  reset lengths).

Registers of the queue
----------------------

Release 2.0 adds three registers, which are unmapped in releases 1.0 and
1.1. The lnk_port interface (Registers) gives their fields.

* QUEUE_CAP (0x038) is the number of chunks that a destination may hold
  before its next packet waits. It resets to QUEUE_FLITS / 16, 32 chunks at
  512 flits, a quarter of the pool, and 0 turns the cap off. A new value
  applies to heads admitted after it lands and takes no packet out of the
  queue.
* QUEUE_LEVEL (0x03C) shows the chunks in use, from the allocation of a
  packet's chunks to their free, and the most chunks in use since the core
  reset. The high-water mark is registered from the level, so it follows a
  new maximum one cycle late.
* TX_QUEUE_FREED (0x144) counts the packets that were dropped at issue, so
  that they left the queue without being sent. Each is also counted in
  TX_DROPPED_PACKETS.

Destination table
=================

Each of the DESTS entries holds the fields below. Slots and pointers are 6
and 7 bits at DESTS of 32 (64-flit windows) and 5 and 6 bits at 64 (32-flit
windows). The entry is 93 bits at 32 and 89 bits at 64 in release 1.0, and
release 1.1 adds the last five fields, 8 bits (101 and 97). All four pointers
carry a wrap bit. Release 2.0 holds 64 entries of 97 bits (6,208 flops)
where release 1.1 holds 32 of 101 (3,232). The entry is 4 bits
narrower at 64 because tail, head, resend_ptr and resend_end each lose a bit
with the halved window, and no field widens with DESTS. The injection queue
adds reserve_tail, fit and fit_drop to each entry of release 2.0, 105 bits
and 6,720 flops in all.

.. list-table:: Destination entry
   :header-rows: 1
   :widths: 14 7 7 52 8

   * - field
     - bits (32)
     - bits (64)
     - written by
     - reset
   * - next_seq
     - 12
     - 12
     - injection, plus 1 when a head is sent
     - 0
   * - tail
     - 7
     - 6
     - injection, plus the length when a head is sent
     - 0
   * - head
     - 7
     - 6
     - release, at a free, and set to tail at a discard or resync
     - 0
   * - head_seq
     - 12
     - 12
     - release, at a free, and set to next_seq at a discard or resync
     - 0
   * - synced
     - 1
     - 1
     - release, set by the matching SYNC_ACCEPT, cleared by a SYNC_REQ, a
       mismatched SYNC_ACCEPT or a resync
     - 0
   * - offer_due
     - 1
     - 1
     - set by release (SYNC_REQ while synced, resync, mismatched
       SYNC_ACCEPT), cleared by the timer at the pick
     - 0
   * - reoffered
     - 1
     - 1
     - release, set by a mismatched SYNC_ACCEPT that makes an offer due,
       cleared by the matching SYNC_ACCEPT and by a resync
     - 0
   * - progress
     - 1
     - 1
     - set by release (free, BUSY), cleared by the timer at a timeout pick
     - 1
   * - failed
     - 1
     - 1
     - set by the timer at the retry limit (in release 1.1 also at the busy
       limit), cleared by release at the matching SYNC_ACCEPT
     - 0
   * - resend_ptr
     - 7
     - 6
     - timer, set to head at the pick, to each resent head's slot, and to
       resend_end when the resend is done, where it stays until the next pick
     - 0
   * - resend_end
     - 7
     - 6
     - timer, set to tail at the pick. A resend is active while resend_ptr
       differs from it
     - 0
   * - offer_seq
     - 12
     - 12
     - timer at a pick with an offer (head_seq) and at the retry limit
       (next_seq), injection at its offer (next_seq)
     - 0
   * - deadline
     - 16
     - 16
     - armed at the send handshake, by release or by the timer
     - 0
   * - armed
     - 1
     - 1
     - as deadline
     - 0
   * - retries
     - 4
     - 4
     - timer, at a timeout ``(progress ? 0 : retries) + 1`` saturating, and
       0 at an offer pick
     - 0
   * - path
     - 1
     - 1
     - timer, toggled at a timeout without progress, loaded from PATH_INIT
       while enable is 0 and at a resync
     - 0
   * - path_failed
     - 2
     - 2
     - timer, cleared by PATH_CLEAR and at a resync
     - 0
   * - busy_count
     - 4
     - 4
     - release 1.1: timer, plus 1 at a qualifying pick, saturating, and 0 at
       an offer pick and a busy failure. Release clears it at a free and a
       resync
     - 0
   * - busy_at_limit
     - 1
     - 1
     - release 1.1: timer, in every cycle BUSY_LIMIT not 0 and busy_count at
       or above it
     - 0
   * - busy_stalled
     - 1
     - 1
     - release 1.1: set by release at a flagged BUSY that frees nothing,
       cleared by the timer at every pick
     - 0
   * - busy_other
     - 1
     - 1
     - release 1.1: set by release at a free and at a BUSY without the flag,
       cleared by the timer at every pick
     - 0
   * - busy_failed
     - 1
     - 1
     - release 1.1: set by the timer at a qualifying pick with busy_at_limit
       set (Busy limit), cleared by release at a resync
     - 0
   * - reserve_tail
     -
     - 6
     - release 2.0: tail plus the flits of picked packets not yet issued.
       Plus the head length one cycle after a pick without the drop bit,
       minus it when such a packet is dropped at issue. A head's claim moves
       tail and not reserve_tail (Pick and reservation)
     - 0
   * - fit
     -
     - 1
     - release 2.0: registered in every cycle from the head packet of the
       injection queue, the mask, the flush and failed flags, and the room
       less the reserved flits
     - 0
   * - fit_drop
     -
     - 1
     - release 2.0: flush or failed, registered with fit, the drop bit of a
       pick
     - 0

Release 1.1 adds state outside the table too:

.. list-table:: Release 1.1 state outside the destination table
   :header-rows: 1
   :widths: 22 20 48 10

   * - state
     - unit
     - written by
     - reset
   * - waiting_seen, inject_seen
     - lnk_rx_buffer
     - the waits of the delivery and injection ports in the previous cycle
     - 0
   * - time bit
     - lnk_rx_buffer
     - bit 0 of ``time_now`` in the previous cycle
     - 0
   * - stall_ticks (16 bits)
     - lnk_rx_buffer
     - the stall count (Busy limit)
     - 0
   * - stall flag
     - lnk_rx_buffer
     - the stall rule (Busy limit)
     - 0
   * - stalled bit of a BUSY request
     - lnk_ack_coalesce
     - the stall flag, sampled when a BUSY is taken for sending, then held
       with the request into the arbiter's control queue (lnk_tx_arb), which
       drives bit 186
     - none, held with a valid request
   * - stalled bit of a received BUSY
     - lnk_release
     - bit 186 of the received flit, held beside its control queue entry,
       then in op_stalled from the load of its operation until the next
       operation loads. The table reads op_stalled as rel_stalled with the
       BUSY, which release applies in the cycle after the evaluation
     - none in the queue, 0 for op_stalled
   * - tmr_rd_limit (4 bits), tmr_rd_busy
     - lnk_dest_table
     - RETRY_LIMIT and the picked entry's busy give-up, registered with the
       timer port's read in cycle 2 of a pick and read by lnk_resend in cycle 3
     - 0
   * - STALL_TIME, BUSY_LIMIT, TX_BUSY_FAILS
     - lnk_apb_regs
     - software, and the busy failure event of lnk_resend
     - 0

Memories
========

Releases 1.0 and 1.1 hold the 33 macros of the requirements' list, and
release 2.0 adds 4 for its injection queue, 37 in all. Every macro is
single-port, with pins on the left edge (M4) and
obstructions on M1 to M4, so M5 to M7 pass over them. Read data come 218 ps
after the clock in the typical view only, so timing adds 10% and the figures
that rest on it are estimates. Setup and hold are 50 ps. fakeram7_64x256 ships
no model, so the project writes one.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 16 36

   * - memory
     - macro
     - count
     - size (um)
     - organization
   * - retransmit data
     - fakeram_256x128
     - 16
     - 16.72 x 84.0
     - 8 banks of 256 bits (a facing pair each), 2,048 flits
   * - slot metadata
     - fakeram7_256x32
     - 8
     - 8.36 x 42.0
     - 2,048 words of 32 bits, one macro per data bank
   * - dedup bitmaps
     - fakeram7_64x256
     - 1
     - 33.25 x 46.8
     - one 256-bit bitmap per source
   * - receive buffer
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - 2 banks of 256 bits, 512 flits
   * - injection queue (release 2.0)
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - 2 banks of 256 bits (two macros side by side each), 512 flits

The 4 macros of the injection queue take 5,618 um2. At QUEUE_FLITS of 1,024
the queue has 4 banks and 8 macros.

Address mapping:

* Retransmit window. A flit lives at ``{destination, slot}``, 11 bits at
  either size of DESTS. Slot bits [2:0] select the bank, and the destination
  with the remaining slot bits is the row. Bank ``k`` is macros ``2k`` (flit
  bits [127:0]) and ``2k+1`` (bits [255:128]). Consecutive slots of a window
  therefore lie in consecutive banks.
* Slot metadata. Macro ``k`` holds bank ``k``'s slots at the same row. The word
  is sequence [31:20], length [19:16] and send time [15:0]. It is written with
  the head flit, and release reads it at a packet's first slot.
* Dedup. The row is the source chip, and bit ``i`` stands for sequence
  ``base + i``.
* Receive buffer. For flit address ``F`` (9 bits), bit 0 selects the bank and
  bits [8:1] the row. Macro ``4b + j`` of bank ``b`` holds flit bits
  ``[64j+63:64j]``.
* Injection queue. Flit ``k`` (0 to 3) of chunk ``c`` lives in bank ``k mod
  BANKS`` at row ``c * (4 / BANKS) + k / BANKS``, which is ``{c, k[1]}`` at
  512 flits. Bank ``b`` is ``g_bank[b].u_data_low`` (bits [127:0]) and
  ``g_bank[b].u_data_high`` (bits [255:128]).

A data bank is written as new flits are sent and read only to resend. A
metadata macro is written with a head and read by release. A write cannot
wait, so a read that meets a write in its bank is refused for that cycle and
retried by its unit. A bank of the injection queue is the other way round.
Its read goes first, and a write that meets it waits in the write stage
(Writing).

Main sizes and margins
======================

Throughput
----------

* The lanes carry 4 x 64 bits at 1.0 GHz, 256 Gb/s. One word per lane arrives
  every 1.351 core cycles (1.3509 at +300 ppm), so the receive path needs 0.74
  flits per core cycle and is built for one.
* The sustained workload holds the PHY ready in 20 of every 27 core cycles.
  20 flits in 27 x 0.74 ns give 256.26 Gb/s, 0.1% above the target, so the
  egress must fill every ready cycle. Data, resent and control flits all
  count. The fabric's payload rate is lower by the header, the CRC and the
  acks. The target holds for every mix of lengths from 2 to 9 flits, packets
  of 2 flits alone included.
* With all sources active at an average of 5.5 flits a packet, each source
  sends a packet every 176 ns at DESTS of 32 (352 ns at 64). The reset value
  of ACK_CFG.age (16 ticks of 16 cycles, 189 ns) is of the same order, so
  nearly every packet gets an ack of its own, which takes about one transmit
  slot in 6.5. A larger age lowers that share and adds to the round trip.

Window and round trip
---------------------

Injection admits a packet only when the whole packet fits in its window (in
release 2.0 the pick applies the same rule), and packets are up to 9 flits
long. A destination therefore takes every
packet without a stall only while at most WINDOW - 9 of its flits are
unacked, 55 of 64 at DESTS of 32 and 23 of 32 at 64.

At 256 Gb/s the link carries one flit per ns. With every destination active
at an equal share, each destination gets one flit every DESTS ns (32 ns at
32, 64 ns at 64). A flit stays unacked for the round trip and for the far
end's wait before it sends the ack:

* The round trip runs from the admission of a packet to the release of its
  slots, without that wait. It holds both ports' pipelines, the links and the
  switches of both directions.
* The far end's wait is at most the ack age, ACK_CFG.age ticks after the
  commit (16 ticks of 16 cycles, 189.4 ns at reset), plus the age scan,
  which can send an aged ack DESTS + 3 cycles late (Receive pipeline).

With the reset ACK_CFG the age always comes before the count at this traffic
(Throughput), so full rate with every destination active needs

  round trip + ack age + age scan <= (WINDOW - 9) x DESTS ns.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 16 14 16 20

   * - DESTS
     - WINDOW
     - unacked flits without a stall
     - time they last
     - ack age
     - age scan
     - longest round trip
   * - 32
     - 64
     - 55
     - 1,760 ns
     - 189.4 ns
     - 35 cycles, 25.9 ns
     - 1,545 ns, 1.54 us
   * - 64
     - 32
     - 23
     - 1,472 ns
     - 189.4 ns
     - 67 cycles, 49.6 ns
     - 1,233 ns, 1.23 us

The integration notes ask these round trips of the pod. A longer ACK_CFG.age
on the far chips, or a longer tick, shortens the bound by the same time. The
9 flits that admission keeps free cost more of a 32-flit window, and the age
scan takes twice as long at 64, so the bound of release 2.0 is the shorter
one. We count every link flit as data here.

The bound holds only for traffic that keeps every destination at its equal
share over each round trip, and the bench shows that even then it is
optimistic. At 64, with destinations taken in turn, 9-flit packets reach 256
Gb/s at a round trip of 1,431 ns, but packets of random length stay at 256 only
up to about 930 ns and give 253 to 255 Gb/s at 980 to 1,030 ns. With uniformly
random destinations, one destination often draws more than 23 flits within a
round trip, its packet at the head of injection waits for room, and every
other destination waits behind it. The workload run at the bound (``+test=
round_trip``, far end 1,202 ns after the port's own 31 ns) then carries only
114.4 Gb/s toward the fabric of the far chips, against 256 Gb/s for the
target. Random destinations reached 256 Gb/s only up to a round trip of about
30 ns at 64 and 430 ns at 32. These figures are those of release 2.0 before
its injection queue (records 23 and 26). The bound above is therefore not a
full-rate guarantee for random traffic in releases 1.0 and 1.1. The bench
keeps the run with its traffic and every functional check, and the sign-off
command judges its two rates against 256 Gb/s as goals of release 2.0.

The cause is the wait at the head of the one injection stream. Releases 1.0
and 1.1 keep it. We first named two changes that would remove it, each at a
cost to what the requirements fix:

* Injection queues per destination, kept in the window memory. The fabric
  still offers one valid/ready stream, but injection takes every packet into
  the queue of its destination and sends from any queue whose window has
  room. The requirements would have to give the window memory a second role
  as a queue (about one packet more per destination, 2,048 + 576 flits at
  64). Order per destination stays as it is.
* A room vector to the fabric. The port drives one bit per destination that
  says whether a 9-flit packet fits, and the fabric's injection chooses a
  packet whose destination has room. The requirements would have to add that
  vector (DESTS bits) to the injection interface and oblige the fabric to
  choose by it, so the single valid/ready stream would no longer be the whole
  interface.

Admission by flit, where a packet enters as soon as its first flit fits,
raises the threshold from 23 to 32 flits at 64 but keeps the wait at the
head, so it is not a fix on its own, and no run here has shown otherwise.

Before release 2.0 this section gave 2.05 us at both sizes. That figure took
the whole window (64 flits at 32 ns, or 32 at 64 ns) and left out the 9 flits
that must stay free for the next packet and the far end's wait, so it
overstated the bound at both sizes.

A single active destination can have at most one window of flits unacked, so
it sends at most WINDOW flits (64 at DESTS of 32, 32 at 64) per round trip
and ack wait.

The reset TIMEOUT of 0x400 ticks at PRESCALE 0x000F is 16,384 cycles, 12.1 us,
well above the round trip. The wrap-safe compare allows TIMEOUT up to 0x7FFF.

Release 2.0 removes the wait with an injection queue in memories of its own
(Injection queue). It changes neither the window memory nor the injection
interface, and the requirements fix the order of packets to one destination
but not the order across destinations. A destination then waits for room
alone. Its packets stay in the queue while the pick serves the destinations
whose packets fit, so the bound above becomes a margin of each destination
rather than a limit of the port:

* The window still limits one destination to 32 flits per round trip and
  ack wait. At the bound that is 32 flits in 1,472 ns, 5.6 Gb/s. An equal
  share of the link at 64 destinations is 4 Gb/s and takes 23 of the 32
  flits, so a destination can draw about 1.4 times its share within a round
  trip before it waits.
* A destination that draws more than its window carries keeps the rest in
  the queue until acks free room. The port keeps full rate while the pool
  holds those packets and other destinations have packets that fit.
* The round trip still runs from the head's issue into the egress, so the
  time a packet spends in the queue is not part of it.
* One destination alone gains no rate from the queue. It still sends at
  most WINDOW flits per round trip and ack wait.

The round_trip run keeps the far end at the bound with random destinations
and must carry 256 Gb/s each way. Its figures with the queue, at both pool
sizes, are given in Injection queue sizes.

Injection queue sizes
---------------------

These sizes hold for release 2.0.

A packet of L flits takes ceil(L / 4) chunks. Lengths 2 to 4 take one chunk,
5 to 8 two and 9 three. With lengths spread evenly over 2 to 9, as in the
workload, a packet takes 14 / 8 = 1.75 chunks on average, 7 flit places for
5.5 flits, so the pool is 79% filled (5.5 / 7).

.. list-table:: Flits that the pool holds
   :header-rows: 1
   :widths: 16 12 28 22 22

   * - pool
     - chunks
     - lengths 2 to 9, mean
     - 3-flit packets
     - 5-flit packets, the worst
   * - 512 flits
     - 128
     - about 402 (73 packets)
     - 384
     - 320
   * - 1,024 flits
     - 256
     - about 805 (146 packets)
     - 768
     - 640

The injection queue plan estimated the rate at the round-trip bound with a
flit-level queueing model, which gave 239 to 244 Gb/s with 469 flits of
usable space, 253 with 704 and 255.6 with 938, and 90 to 104 Gb/s without a
queue, where the bench measured 114.4 (design review Q5). By that model 512
flits in 4-flit chunks would fall short, so the plan budgeted 1,024 and left
the choice to the bench. We ran the round-trip run at the bound at both
sizes with the pool size as a parameter, before the first synthesis was
counted, on the committed seed (``+test=stall+round_trip +seed=5``, in which
``round_trip`` runs with seed 6) and on ``+test=round_trip`` alone with
seeds 1 to 4 and 7 (record 31):

.. list-table:: Run round_trip at the bound, 1,233.0 ns
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - QUEUE_FLITS
     - seeds
     - tx_gbps
     - rx_gbps
     - peak chunks in use
   * - none (12-flit queue)
     - 5
     - 114.38
     - 256.08
     -
   * - 512
     - 5, and 1 to 4 and 7
     - 256.26 on each
     - 256.08 on each
     - 128 of 128
   * - 1,024
     - 5, and 1 to 4 and 7
     - 256.26 on each
     - 256.08 on each
     - 256 of 256

256.26 Gb/s is every cycle in which the PHY is ready. The pool is full at
both sizes because the bench's fabric offers more than the PHY takes, so the
queue holds a backlog, and 128 chunks still leave enough fitting heads to
fill every PHY cycle. Both sizes met the goal on those six seeds, and by the
plan's rule the smaller one is taken: 512 flits. Over more seeds, and with
the far chips sending only acks, the 512-flit pool falls short of 256 Gb/s
(lnk_port integration notes, Round trip in the pod). The model was pessimistic
here as it was without a queue. The port's own share of the round trip grew
from 21.5 ns to 25.2 ns with the pick, the read and the buffer (far end
1,198.9 ns plus 25.2 ns plus 8.9 ns).

The locked run cannot tell the sizes apart, and the two banks at 512 flits
cost rate when the fabric offers a little less than the PHY takes (Ready at
injection). With 300 per mille idle cycles on the fabric the 512-flit pool
never filled (at most 97 of 128 chunks) and the PHY sent 253.91 to 255.32
Gb/s, while 1,024 flits in four banks, and 512 in four banks, kept 256.26.
At 250 per mille both sizes gave 256.26. These runs are extra scenarios on a
copy of the bench, not committed runs (record 31).

We take chunks of 4 flits rather than 2:

* In 2-flit chunks a 9-flit packet takes five chunks. Its four further chunk
  numbers (36 bits at 1,024 flits) do not fit the 34 spare bits of its first
  flit.
* In 2-flit chunks the reader needs the second chunk for flit 2, in the
  cycle in which the numbers arrive from flit 0. In 4-flit chunks it needs
  it for flit 4, two cycles after they arrive.
* The per-chunk entries halve, which the cell budget needs (design review
  Q4).

The price is capacity. 2-flit chunks fill the pool to 92% (5.5 / 6) where
4-flit chunks fill it to 79%.

The plan also put a next-chunk pointer into the overwritten CRC and kind
bits of the stored flits, where the write order allows it. A number kept in
the last flit of each chunk reaches the reader two cycles after that flit's
read, one cycle after the next chunk's first flit is due, so a packet would
pause at every chunk boundary on the PHY port. We allocate every chunk of a
packet when its head is admitted and keep both further numbers in its first
flit, 14 of the 34 spare bits at 512 flits (16 at 1,024).

The plan left the free chunks to a map or a list. A list needs a link for
every chunk, or a macro that takes a cycle per chunk to build after a reset
(design review Q4). The map is 128 flops and is all free in the first cycle
of a reset.

QUEUE_CAP resets to QUEUE_FLITS / 16, 32 chunks at 512 flits, a quarter of
the pool. A head waits while its destination holds QUEUE_CAP chunks or more,
and a packet admitted one chunk below the cap can take three, so a
destination holds at most QUEUE_CAP + 2 chunks, 34 at reset. 34 chunks hold
about 19 packets of random length, about 107 flits or more than three
windows of 32. Three destinations at their cap leave 26 chunks to the
others, and a fourth fills the pool. In the plan's model a cap of a quarter
of the pool cost about 1% of the rate, a cap of 32 flits about 25%, and
fixed regions of 16 flits per destination about 45%. The field has 9 bits.
A value of 128 or more (256 at 1,024 flits) never holds a destination back,
as 0 does.

reserve_tail needs 6 bits, as the tail does. Only picks with a room check
reserve, and the room is at most 32 flits, so the reserved flits and the
unacked ones together never exceed the window. An assertion checks it.

The queue's state in flops at 512 flits, by the flat synthesis (record 31):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - state
     - flops
   * - per-chunk entries, 128 of 11 bits
     - 1,408
   * - packet lists, 64 destinations of 29 bits
     - 1,856
   * - flit buffer, 3 entries of 223 bits
     - 669
   * - free map
     - 128
   * - free chunk prefetch
     - 28
   * - reader, head advance, level and other control
     - about 99
   * - lnk_inject_queue in all
     - 4,188
   * - in the table: reserve_tail, fit and fit_drop, 64 of 8 bits
     - 512
   * - in injection: input register, write stage, writer and candidate
     - 808 (3,143 before the queue)

The budget is 108,000 synthesized cells by the sign-off command's count
(design review Q4). The first synthesis with the queue (``make
pod64_synth``) gave 120,397 cells and 31,738 registers, so the design is
over the budget by 12,397 cells (record 31). Before the queue release 2.0
synthesized to 102,801 cells with the same script.

.. list-table:: First synthesis with the injection queue, cells by unit
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - with the queue
     - before the queue
   * - ``u_tx_core.u_queue``
     - 14,050
     - 0
   * - ``u_tx_core.u_table``
     - 39,257
     - 32,656
   * - ``u_tx_core.u_arb``
     - 8,523
     - 7,668
   * - ``u_tx_core.u_inject``
     - 2,187
     - 6,388
   * - ``u_apb_regs``
     - 4,699
     - 4,425
   * - whole design
     - 120,397
     - 102,801

The table grows by the 64 fit compares and reservations. The largest items
in the queue are the cap counts (3,684 cells for 64 counters of 9 bits with
an adder and a subtractor each), the clock gates of the per-chunk rows with
their enables (1,794) and the head registers. The round robin and the free
chunk finder as trees of two levels, the admission check registered a cycle
ahead and clock gates on the wide data registers were in place before this
count, and no function was cut. Record 31 gives the remedy, with its
estimates. A timing change in the release unit after the count brought the
netlist of the first layout with the queue to 121,211 cells (record 31).

Sequence space
--------------

At most 32 packets (16 at DESTS of 64) are in flight per destination, because
packets have at least two flits. The receiver accepts offsets up to 255 and
takes 2,048 or more as behind, so the 12-bit sequence and the 256-bit bitmap
have a wide margin on both sides. The 16-bit time base and send times wrap
safely for any TIMEOUT up to 0x7FFF.

Deskew depth
------------

Lane-to-lane skew is up to 8 ns, 8 words. The crossing latency of the lanes
differs by up to about 1.74 ns (one rx_clk cycle and one core_clk cycle of
synchronizer uncertainty), 2 more words. The pop register adds one, and the
two-cycle verdict on the marker group adds two. The earliest lane therefore
holds up to 13 words while it waits at its marker. A marker with 13 words
behind it is dropped, together with those words, because no legal skew holds a
lane that long.

The verdict compares the word counts behind the four markers. Markers of one
interval arrive within the skew and the crossing uncertainty, so a legal group
spans at most 10 words, and a group that spans 10 words or fewer is taken.
Otherwise the widest gap between arrivals on the circle of one interval lies
between two intervals. When a gap inside the group is wider than the gap ahead
of it, the lanes above that gap are dropped to their next marker. The span test
is one OR into the accept register, and the comparisons added for the content
check below end in their own registers, off the pointer paths.

From AM_INTERVAL 21 up only one grouping spans 10 words or fewer. Below 21, a
gap inside the taken group of AM_INTERVAL - 10 words or more leaves a second
legal grouping, in which the lanes above that gap hold markers one interval
younger than in the first. At AM_INTERVAL 16 a lead of 8 ns and a lag of 8 ns
give the same marker arrivals, so no rule on marker timing can choose, and a
choice by content needs a flit that differs between the groupings, which may
come long after lock. The deskew therefore keeps both groupings until a flit
settles them:

* At the verdict the deskew records the lanes above that gap. Two gaps that
  wide would span more than 10 words, so there is at most one other grouping.
* Those lanes drop exactly AM_INTERVAL words, their marker included, while
  the other lanes hold, so the taken grouping is the one with their younger
  markers. They keep the words that they dropped, and then always the last
  AM_INTERVAL words behind their heads.
* Every flit goes to the flit check twice: as the taken grouping has it and
  with the recorded lanes' words from one interval before. The flit check
  takes the CRC of both. A flit that fails under the taken grouping and
  passes under the other goes on as the other has it, and it is not a CRC
  error.
* A flit that passes under one grouping only speaks for that grouping, and
  the flit check returns which, with a tag bit that the deskew flips at each
  alignment, so that flits assembled before the current alignment are not
  heard. Flits that are alike under both groupings, such as idle flits of
  constant content, or control flits whose recorded lanes are zero, pass
  under both and say nothing.
* Two flits in a row that speak for the same grouping settle it. For the
  taken grouping the check ends; for the other, the recorded lanes step back
  one interval to their kept words at once, and the check ends. Under a wrong
  grouping every flit that differs from the one an interval before or after
  it on the recorded lanes makes two flits speak for the right grouping,
  an interval apart. A corrupted word of a recorded lane in a run of alike
  flits makes one flit speak for each grouping, an interval apart, so one
  error settles nothing; two within an interval can.
* Without a second grouping the check is off, and each flit is checked once.

A dropping lane takes two words a cycle while its FIFO held four or more in
the cycle before. At one word a cycle the held lanes would wait up to 12 ns.
The lanes that drop hold at least AM_INTERVAL - 10 words when the drop
starts, so it waits for at most 10 more words, and the held lanes hold at most
23 words when it ends.

On a link without errors no flit is lost to the choice: the flits of the
taken grouping flow from the end of the drop, and each is checked under both
groupings before it goes on, so every flit is right from the three marker
intervals after lock that the lnk_port interface allows (Lane words),
whatever the flits carry. The drop adds at most 10 words to the time from
lock to the first flit.

The FIFO of each lane holds 32 words: 16 for the wait at a marker and the
crossing, and up to 20 kept behind the head of a recorded lane, whose head is
then among the latest, at most 4 words ahead of the latest lane's. The room
flag counts the kept words too and holds the lane's reads above 28 words,
which no legal skew reaches. Keeping both groupings takes 4,813 flops more
than the check by two failures in a row did, in every release (synthesis,
record 38): 4,160 in the 16 more FIFO words of each lane, 266 more in the
deskew (the other grouping's flit and its flag, a sixth pointer bit per
pointer, the settling flags), and 387 in the flit check (the second flit, its
partial syndromes and flags). Its logic is a second read port of each FIFO
and a second CRC syndrome, about 13,000 synthesized cells in all.

Elastic buffer depth
--------------------

A word is visible to the core side 2 to 3 core cycles after its write pointer
changes, and the core side reads one word per cycle, faster than the lane
writes. At most 4 words are in the buffer. The write side sees the read
pointer another 2 to 3 rx_clk cycles late, so it can count up to 7. The 8
entries do not fill, and the write side needs no stall while the core side
reads. The deskew holds a lane's reads only while its FIFO holds more than
28 words with those it keeps, which no legal skew reaches (Deskew depth).

Receive buffer
--------------

512 flits take a delivery stall of 512 ns (692 core cycles) at line rate
before the first busy drop. One slot is held back for a flit still on its way
in, so a packet of L flits fits while the buffer holds fewer than 512 - L.
With ``fab_out_ready`` held low the port holds at most 514 flits, 511 in the
buffer and 3 at the delivery port (its output register and two spares). Reads take one bank per cycle, so each bank is free
at least once in any two cycles. Writes arrive at most 20 in 27 cycles, and a
read yields when both queued writes wait for its bank, so the 2-entry write
queue never overflows.

Busy limit settings
-------------------

The busy limit of release 1.1 is set by STALL_TIME on the receiving chip and
by BUSY_LIMIT and TIMEOUT on the sending chip. We count in ticks of PRESCALE +
1 core cycles and write S for STALL_TIME, N for BUSY_LIMIT, T for TIMEOUT and
R for the resend round trip. R runs from the expiry of a deadline to the
arrival of the last BUSY that answers the resend of the pick that follows,
and includes any wait of that pick behind the resends of other
destinations.

A consumer that keeps taking packets must never be flagged. Let it pause for
at most W cycles, that is, W cycles in a row with ``fab_out_valid`` high and
``fab_out_ready`` low. By the bounds of Busy limit such a pause never sets the
flag if W <= (S - 1) x (PRESCALE + 1) + 1, so the condition is

  S >= ceil((W - 1) / (PRESCALE + 1)) + 1.

Backpressure at the injection port only removes ticks from the count, so the
condition holds whatever the injection port does. It is the only condition on
S. A receiver that only has more traffic than its consumer takes, for example
one that keeps refusing a 9-flit packet while 2-flit packets take the space
that frees, still transfers, so its BUSYs carry no flag and it is never
counted against (design review E1).

The time to fail a consumer that stalls for good follows step by step. Let
the consumer of chip C stop at time 0 with a flit offered, C's injection not
waiting and C's buffer refusing every packet in sender A's window for C.

* C's flag is set at a time t_s of at most S ticks and 2 cycles (Busy limit).
  Each tick at which C's injection port holds a flit back would move it one
  tick later.
* A's picks of C come at most T + R apart, because every BUSY re-arms the
  deadline T ahead.
* A pick qualifies only if the answers since the previous pick were flagged
  BUSYs alone. The interval that contains t_s can hold BUSYs taken for
  sending before t_s, so the first pick after t_s may not qualify, and the
  one after it does. This is one interval of alignment.
* A fails C at its (N + 1)-th qualifying pick.

A therefore fails C at most S + (N + 2) x (T + R) ticks and 2 cycles after C's
consumer stopped, and at least N x T after its first qualifying pick. Every
sender with a packet for C fails it in the same way, and its injection to the
other destinations resumes at its own failure of C.

The plan first asked for S above the time in which a chip fails a
destination behind which its own fabric waits, that destination's S plus N +
1 timeouts. This cannot hold with one setting on every chip. In the chained
case chip B's consumer waits on its own injection, which is held behind a
packet for C. B's delivery starts to wait within about a round trip of C's
stall, so without the injection term B's flag would be set about S after
C's. For B never to be flagged, B's S would have to exceed the time in which
B fails C, which is C's S plus at least (N + 1) x T. With one S on every chip
that reads S > S + (N + 1) x T, which no value meets, and B and C are counted
out in about the same time. Whether B fails C first, or B's senders, C among
them, fail B first, is then a race.

The injection term removes the race. B's count advances only at ticks before
which B's injection port did not hold a flit back. In the chained case B's
injection holds one back for as long as its packet for C is refused, so B's
count holds until B fails C. B's injection then drops the packets for C and
moves, B's consumer resumes, and its first transfer clears the count. B counts
only the ticks of the part of its wait in which its injection is free, before
the injection is held and after it moves again, and these must together stay
below S, as a healthy pause does. B is then never flagged by a stall passed on
from C, whatever S, N and T are, as long as B's fabric keeps the refused flit
offered (Known limits), and the same holds for a chip that waits behind B.
The rule that remains is the condition on S above. TIMEOUT keeps its release
1.0 condition, well above the round trip, and N is chosen from how long the
pod may stay blocked.

For example, at the reset PRESCALE (16 cycles a tick) and TIMEOUT (0x400
ticks, 12.1 us), take DESTS of 32 with the round trip within its bound of
1.54 us (Window and round trip), a 64-flit resend and no other resend ahead
of the pick. A BUSY is sent without the ack wait, so R is at most about 140
ticks. With S = 0x100 a consumer may pause for up to 255 x 16 + 1 = 4,081
cycles (3.02 us), and a wait of 4,097 cycles or more with the injection port
free is always flagged. With N = 2 a consumer that stalls for good is failed
within 256 + 4 x (1024 + 140) = 4,912 ticks and 2 cycles, 78,594 cycles or
58 us. At DESTS of 64 (round trip within 1.23 us, a 32-flit resend) R is at
most about 110 ticks, and the same settings fail the consumer within 4,792
ticks and 2 cycles, 76,674 cycles or 57 us. The reset values S = 0 and N = 0
turn the busy limit off.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - clock
     - period
     - source and contents
   * - core_clk
     - 740 ps
     - fabric PLL, everything except the items below
   * - rx_clk0 to rx_clk3
     - 999.7 to 1000.3 ps
     - PHY lane CDRs, 1.0 GHz +/-300 ppm, one lane's marker logic and the
       write side of its elastic buffer
   * - apb_clk
     - 10 ns
     - system management, the APB slave and its half of the handshake

All six clocks are asynchronous to each other. In the shift mode every clock is
10 ns on its own port.

Crossings
---------

* Each lane's write and read pointers, 4-bit Gray code, through 2-stage
  synchronizers (the read pointer inside the lane, the write pointer on the
  core side). The FIFO words are qualified by the pointer.
* Each lane's lock status into core_clk, and the core's reset level into
  each lane, through synchronizers.
* The APB request and acknowledge toggles and the core-up level, through
  synchronizers. The held address and data are qualified by the toggle.
* AM_INTERVAL, which reaches the rx domains as a static value. It must be
  written only while enable is 0, because the lanes lose lock while it
  changes.
* Each domain's synchronized reset into every domain that shares state with
  it (below).

Every crossing path has a maximum delay of 500 ps with its hold check cut.
Each lane's core-side synchronizers are placed beside its write side at the
west edge, so the pointer buses are short and equal.

Resets
------

Each domain has an asynchronous active-low reset input (``core_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3``, ``apb_rst_n``). ``lnk_reset_sync`` asserts its
output at once and releases it at the second rising edge of its clock after the
input rises (the third if the first sample is metastable). All other flops
reset synchronously from that output. A lane takes words again only from the
fourth edge of its clock after ``rx_rst_n<i>`` rises, because its own
synchronizers of the core reset level and of AM_INTERVAL release two edges
later. The handshake outputs
(``fab_in_ready``, ``fab_out_valid``, ``phy_tx_valid``, ``apb_pready``) are
gated directly by it, so they fall in the cycle the reset is asserted. No port
accepts a transfer while the logic behind it is in reset.

Where two domains share state, each sees the other's synchronized reset
through an ``lnk_sync``, and either reset clears both halves. The clocks must
run while their resets are asserted.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - what it clears
     - what the other domains do
   * - core_rst_n
     - Every core register, including the registers and counters, CTRL.enable,
       CHIP_ID and the destination table. ``fab_out_valid`` falls at once. The
       windows and the receive buffer are emptied and the packets in them are
       lost, delivered or not, and so are the packets in the injection queue
       of release 2.0. Packets already delivered whose ack had not reached
       the sender are resent and delivered again (Known limits).
       Every destination and every source starts
       unsynced, so the far ends' heads get SYNC_REQ until an offer re-bases
       them. After release the clear walk (DESTS cycles) clears the dedup
       bitmaps, with STATUS[9] high and received flits ignored.
     - The lanes see the core reset, flush their elastic buffers, drop lock
       and lock again. A lane whose clock is stopped during the core reset
       does not flush and needs its own reset once its clock runs. The APB
       side answers every access with ``apb_pslverr`` while it sees the core
       in reset and ends a pending one the same way.
   * - rx_rst_n<i>
     - Lane ``i``'s lock, marker state and write pointer.
     - The core side clears the lane's read pointer, and the deskew flushes
       the FIFOs of all four lanes. A packet being received is aborted and its
       writes are rewound. The link is down until every lane locks again (two
       marker intervals, 8.2 us at the reset AM_INTERVAL). Committed packets,
       the dedup state and the acks are untouched, and the transmit side runs
       on. Flits torn by the reset may count in RX_CRC_ERRORS.
   * - apb_rst_n
     - The APB slave and its half of the handshake. An access in progress is
       abandoned.
     - The core side follows the request toggle until it sees the APB reset
       released, so the handshake never sticks. The interrupted access takes
       effect only if its request had crossed. It is never repeated, and the
       master never sees it complete. Core registers keep their values and
       traffic runs on.

After the four lanes show locked in STATUS, three marker intervals must pass
before traffic on the link counts, because the first flits after lock can be
dropped while the deskew finds its first common marker.

Minimum reset lengths
---------------------

A reset must be seen by every clock that it clears. A level passed through a
2-stage synchronizer is sampled cleanly by the first edge that finds it held
for the flop's setup time, at most one period plus setup after it asserts,
even when the first edge samples it metastable. The second stage shows it one
edge later, and the observer's registers clear at the next edge. An observer
has therefore cleared its half within three of its periods. The owner's own
domain leaves reset at least one of its own periods after release, which
covers setup, clock-to-output and the 500 ps crossing before the owner's
synchronizers sample the observer again. Holding the reset for three periods of
the slowest clock that must see it is then enough. The slowest rx_clk period
is 1000.3 ps (1.0 GHz at -300 ppm).

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - reset
     - clocks that must see it
     - minimum length
     - in cycles
   * - core_rst_n
     - core_clk, rx_clk0 to rx_clk3, apb_clk
     - 30 ns
     - 3 apb_clk, 41 core_clk
   * - rx_rst_n<i>
     - rx_clk<i>, core_clk
     - 3.01 ns
     - 3 rx_clk, 5 core_clk
   * - apb_rst_n
     - apb_clk, core_clk
     - 30 ns
     - 3 apb_clk, 41 core_clk

The own domain alone would need only the reset synchronizer's clear pulse,
because the synchronizer holds the domain in reset for two more edges after
release. The crossings set the figures.

After ``core_rst_n`` rises, the core leaves reset after 2 or 3 core cycles and
then runs the clear walk of DESTS cycles (32 cycles, 23.7 ns, and 64 cycles,
47.4 ns, in release 2.0). The port cannot run until the walk ends, at most 35
cycles (25.9 ns) after release, or 67 cycles (49.6 ns) in release 2.0, and
STATUS[9] shows the walk. APB accesses are refused with ``apb_pslverr`` until
the core-up level has crossed, 2 core cycles plus 3 apb_clk cycles after
``core_rst_n`` rises. A second core reset during the walk restarts it.

In releases 1.0 and 1.1 only the receive side waits for the walk, which ends
before the first APB write can set CTRL.enable. At 64 sources the walk
outlasts that write, so in release 2.0 the transmit side also sees
CTRL.enable only once the walk has ended (record 23). The free map of the
injection queue is all free from the first cycle of the reset, and its
prefetch holds three free chunks a few cycles after the reset ends, long
before the walk, so the queue adds nothing to these times.

Scan and test
=============

The RTL holds plain flops with synchronous resets. After the floorplan the flow
swaps flops for SDFH scan cells, and after global placement it stitches 13
chains by location:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - contents
   * - 0 to 7
     - core_clk
     - core flops, split by location into eight chains of about equal length
   * - 8 to 11
     - rx_clk0 to rx_clk3
     - one lane each
   * - 12
     - apb_clk
     - the APB slave

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. No chain crosses a
domain. The flops of ``lnk_sync`` and ``lnk_reset_sync`` have asynchronous
resets and stay out of the chains, except the two stages of the APB request
synchronizer (``u_apb_regs.u_request_sync``). Its reset is tied off, so
synthesis builds them as plain flops, and they become scan flops on a
core_clk chain. In shift they take the scan input like every other scan flop,
and the stitch keeps a first stage off a chain's end, so no chain ends on a
synchronizer's first stage. ASAP7's SDFH cell has only an inverted output, so
data inverts along a chain.

* ``scan_mode`` high forces every synchronized reset inactive.
* ``scan_en`` selects the scan input of every scan flop and is the test enable
  of every clock gate (``lnk_icg``), so every gated register shifts.
* In the shift mode all clocks run at 100 MHz on their own ports.

Release 2.0 keeps these chains. Its spare flops (Spare cells) are scan flops
placed before the stitching, and each is stitched into the chain of its
region like any other flop, with its D input tied. No spare flop is
therefore off a chain or without a clock.

Floorplan
=========

Outline
-------

Macros take 32,455 um2 and standard cells an estimated 15,000 um2. At 66%
utilization the core needs 71,900 um2. With an aspect of 1.4, taller than
wide, that gives a core near 227 x 318 um (65.7%), with the long edges west and
east. RTL freeze fixes the outline from the measured area.

Release 2.0 gets a new outline of the same form, a rectangle of aspect 1.4
with the long edges west and east, at 66% utilization. We estimate its cells
from release 1.1, whose routed layout has 17,224 um2 of standard cells for
85,549 synthesized cells (record 19). Grown with the synthesized count
expected at 64, about 112,600 to 113,000 cells (Sizing parameter), that gives
about 22,700 um2. With the macros, the taps and the spare cells the core
needs about 84,500 um2 at 66%, near 246 x 344 um. This is an estimate. The
first placement of release 2.0 measures the area, and its RTL freeze fixes
the outline from that measurement.

The RTL of release 2.0 is frozen at commit 5845e76 (``pod64/rtl.patch``),
with this outline (record 22). The routed layout of the first frozen netlist
measured 21,395 um2 of standard cells, spares included, and taps, so the core
was sized for 66% from that figure:

================= ================================= ===========
                  width x height                    area
================= ================================= ===========
die               243.594 x 340.200 um              82,869 um2
core              241.434 x 338.040 um              81,614 um2
================= ================================= ===========

The core's aspect is 1.401 and its utilization 66.0% in the layout of record
(20,971 um2 of cells, 446 um2 of taps, 32,455 um2 of macros).

The injection queue lifts that freeze for this change alone, with the
missed round-trip goal (records 26 and 30, design review D2) as its reason.
Its 4 macros add 5,618 um2, 38,073 um2 of macros in all. The new outline is
derived in the same way, a core of the macro area and the measured area of
the standard cells at 66%, with an aspect of 1.4, rounded to whole sites and
rows. A first layout with the queue measured 24,074 um2 of routed cells,
spares included, and 539 um2 of taps, and set the outline:

================= ================================= ===========
                  width x height                    area
================= ================================= ===========
die               262.602 x 366.930 um              96,357 um2
core              260.442 x 364.770 um              95,001 um2
================= ================================= ===========

The core's aspect is 1.401 and its utilization 66.1% in the first full pass
(24,150 um2 of cells, 540 um2 of taps, 38,073 um2 of macros; record 32). The
RTL and this outline are frozen again with it.

Bands
-----

Transmit runs east to west and receive west to east, so the block is banded.

* South field (y 0 to about 172). The 16 retransmit macros stand as two rows of
  four facing pairs. Each pair is one 256-bit bank, with its address, data and
  read-mux registers in the channel between the two macros. Buses run north
  over the macros on M5 and M7. The 8 metadata macros stand as two columns of
  four facing a shared channel (about 25 x 168 um) at the east side of the
  field. The egress (arbiter, CRC, output registers) fills a strip at the west
  side, beside the PHY transmit pins.
* Spine (about y 172 to 232). Injection at the east end, then the destination
  table and timer scan in the middle, release and resend, and the egress at
  the west end.
* North band (about y 232 to 318). The four lanes and their synchronizers at
  the west edge beside their pins, then deskew and flit check, the dedup
  macro, ack coalescing, the APB bank under its pins, and the receive buffer
  (2 x 2 facing pairs) towards the east with delivery on the east edge.

Channel widths in the south field, west to east: the egress strip, four pairs
of 2 x 16.72 um with a channel each, 4 um between the backs of neighbouring
pairs and before the metadata columns, then the 25 um metadata block at the
east edge. That leaves 227 - 25 - 133.8 - 16 = 52.2 um for the egress strip and
the four channels. With 8 um channels (about 166 vertical M5 tracks each) the
egress strip gets about 20 um. The metadata channel is 25 - 16.7 = 8.3 um. The
receive buffer's two columns of facing pairs take about 87 x 88 um and may
reach a little into the spine. The first placement's congestion map and worst
paths set the band heights.

Macros are placed by script, found by query, with their pins facing their
logic. Each is flush with the core edge or at least 14 um from it, so that
every row gets taps. Rows stop 1.08 um short of each macro at its sides and
0.54 um above and below it (the tap halo), and a soft blockage 3 um deep on
its pin side keeps other logic back and leaves room for the hold buffers of
its pins.

Release 2.0 keeps these bands and the edge of every interface. The spine
grows most, with the 6,208 flops of the destination table's entries, and the
dedup and ack coalescing state grows in the north band. Band heights, macro
positions and pin regions are derived again from the data flow and from the
first placement's congestion map and worst paths, by the same scripts that
find their objects by query. The lanes stay beside their pins, so that the
Gray buses keep their delay and spread. The settings of release 2.0 are kept
apart from those of release 1.0, which stay as they are.

The first pass with the injection queue places the release 2.0 macros as
follows:

* South field. The lower row of retransmit pairs stands upside down, and a
  street of 10.8 um separates the two rows, so the read pins of both rows
  (the lower 37 um of each macro) face the street, where the read
  multiplexer gathers one bit from all eight banks. Synthesis builds that
  multiplexer in three groups (banks 0 to 2, 3 to 5, 6 and 7), so the banks
  take their slots by group in the order {6 0 2 4 7 1 3 5}, the lower row
  west to east and then the upper row. The closure of the first layout found
  this arrangement best (record 27).
* Injection queue. Its two banks stand as a row of two facing pairs at the
  east end of the spine, flush with the east edge beside the injection pins,
  16 rows (4.32 um) above the south field. Each pair has a 10.8 um channel
  for its registers. The read pins face the street below, where the read
  bus turns west to the egress over the south field on M5 and M7.
* North band. The receive buffer stays at the north-east as before, with
  the dedup macro west of it.

Figures of that layout are in record 32.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - edge
     - interface
     - pins
     - pitch
   * - west, north half
     - lanes 0 to 3
     - 268
     - 0.096 um, 67 pins in 6.3 um for each lane
   * - west, south half
     - PHY transmit
     - 258
     - 0.096 um, in 24.7 um
   * - east, north half
     - delivery
     - 268
     - 0.096 um, in 25.6 um
   * - east, south half
     - injection
     - 268
     - 0.096 um, in 25.6 um
   * - north
     - APB, core_clk, core_rst_n, scan
     - 113
     - 0.096 um, in 10.8 um
   * - south
     - none
     - 0
     -

Each lane's pins are grouped together, with its clock in the middle of its
group. The pin placer packs each group on every M4 (west and east) or M5
(north) track, in bit order, somewhere inside the group's region of the edge,
so a group can move by a few um from one layout to the next. The plan first
spread each group over its whole region at about 0.6 um. The packed groups
meet the port budgets, and the PHY abuts the west edge, but the fabric side
must fan its buses out in the channel. The integration notes give the pin map
of the released layout. Release 2.0 keeps every group on its edge and layer
and in its order, and places the regions again on its own outline. Its PHY
transmit pins take a region of 40 um centred on the south field's street,
where the egress gathers the window's read data, and the injection pins face
the spine with the queue behind them.

Power grid
----------

* Rails on M1 and M2 along the rows.
* Straps on M5, M6 and M7 every 5.4 um, which carry the SRAMs' current up
  to the mesh. Signals route between them on M2 to M7.
* A mesh on M8 and M9, straps 1.8 um wide every 5.6 um, which carries power
  only. The M9 straps are the block's supply pins.
* Macros connect from their M4 supply pins through M5 straps over each macro
  to the M6 straps.
* For IR analysis each net is fed from bumps on a 50 um pitch, the two nets
  25 um apart. A bump is a 16 um pad that feeds every strap of its net under
  it, and stands for the die's bumps.
* Static IR drop is at most 2% of the supply on each net. Each active
  fakeram_256x128 counts 5 mW and each smaller macro 2 mW, 114 mW with all 33
  active. The 4 macros of the injection queue add 20 mW in release 2.0, 134
  mW with all 37 active. The cells' power comes from the workload run's activity.

Clock trees
-----------

There are six trees, built per domain.

* The core tree is rooted at the north edge. The SRAMs are on the register tree,
  not on a tree of their own.
* Each rx tree is small and stays at the west edge with its lane.
* The APB tree serves the APB bank under its pins.
* Skew is at most 60 ps and insertion delay at most 380 ps in every domain, at
  SS and FF.
* Port budgets count from the mean clock arrival at the registers of the
  domain, so insertion delay cancels out of them. Every register on a port
  path must lie within 30 ps of its domain's mean, so port registers sit on
  balanced leaves near their pins.
* Every bit of a Gray pointer bus must arrive at its first synchronizer flop
  within 500 ps of the source clock edge, and the arrivals within each bus
  must spread by less than 120 ps, at both corners. The arrival counts from the
  source clock at its root, so the source clock's own skew is included.

Release 2.0 has about 4,400 more registers on core_clk than release 1.1,
most of them in the spine, and the spare flops besides. The figure adds the
difference of record 02's register counts at 64 and 32 (4,184) and the busy
fields of 32 more entries (256). Its core tree is built for the
larger spine and must meet the same 60 ps of skew and 380 ps of insertion at
SS and FF. Release 1.0 met the skew limit with 9.6 ps to spare (record 14).
The first layouts of release 2.0 met it at 35.4 and 45.9 ps, but the layout
of record misses it on one branch in the south field: 81.5 ps at SS and 66.5
ps at FF, insertion 386.4 ps at SS (record 22).

Spare cells
-----------

Release 2.0 carries spare cells, because after tapeout a change in metal
alone can use only cells that are already on the die. A small set of spares
is spread over every region of standard cells, about 1% of the cell count in
all: two-input gates, inverters, buffers, a multiplexer and scan flops. The
library has no 2:1 multiplexer cell, so an AO22 with a spare inverter on its
select serves as one.

* The spares are placed by script before the rest of the cells, on the grid,
  and fixed. They count in the utilization.
* The inputs of every spare gate are tied through tie cells.
* Each spare flop is clocked from the nearest leaf of its region's clock
  tree and stitched into its region's scan chain like any other flop, with
  D tied (Scan and test). The project's scan check then holds with no
  exception.
* What the sign-off structure check reports of the spares is listed in the
  sign-off configuration of release 2.0, each with its reason.

The integration notes describe the spares for the chip.

Sizing parameter
================

DESTS, the number of destinations tracked, is 32 in releases 1.0 and 1.1 (the
default of the top level) and 64 in release 2.0, whose sources are those of
release 1.1 with the default changed by a patch applied to a copy. It must be
a power of two, so 32 and 64 are the legal values. ``WINDOW = 2048 / DESTS``
flits per destination, 64 at 32 and 32 at 64. Chip IDs on the link stay 6
bits at any size.

For releases 1.0 and 1.1 we chose the value whose size lies nearest 80,000
placed instances. Trial synthesis of the RTL of record 02 gives:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - DESTS
     - cells
     - registers
   * - 64
     - 108,510
     - 28,144
   * - 32
     - 82,963
     - 23,960

An earlier RTL without the clock gates on the receive side gave 115,244 cells
at 64 and 99,336 at 32.

Placement adds the scan flops, the tie and repair buffers, and the layout
counts are higher than the synthesis counts:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - DESTS
     - placed standard cells
     - after routing
   * - 64
     - 128,712 (run 01)
     - not routed
   * - 32
     - 93,157 (run 05), 94,019 (run 14)
     - 102,439 (run 07), 102,809 (run 14)

Both values lie above the estimate, and 32 is the nearer one, 16% to 18%
over it when placed, where 64 is 61% over. 32 is also the lowest legal value, so no
setting comes closer. We neither pad nor cut the design to meet the
estimate, because every cell serves the function at the chosen size.

Release 2.0 takes the planned size of the requirements, so that a port
reaches every chip of a 64-chip pod. It is also the size at which the
throughput target is stated, with all 64 destinations active. Record 02
gave 108,510 cells at 64. The later fixes of release 1.0 added 560 cells at
32, and release 1.1 added 2,026 at 32, most of them per destination, which
makes about 3,500 at 64. Release 2.0 should therefore synthesize to about
112,600 to 113,000 cells, a little above the 110,000 that the sign-off
command fits on one level on this machine. We handle the fit in three steps
(design review D5):

* The first synthesis is counted by unit. Area that the report shows to be
  spent for nothing is recovered in synthesis or in the structure of the
  RTL, and function is never cut to reach a figure.
* An early whole sign-off run of the first routed layout shows the fit, with
  its time, peak memory and job count.
* If no whole run completes on this machine, release 2.0 is hardened as two
  levels. That is a change of architecture, planned and reviewed before the
  work goes on.

The first synthesis gave 112,691 cells and 29,153 registers (record 21).
Synthesis had built many enable registers from an inverter and an AO32, and
the table computed the room for injection in all 64 entries; with both
recovered, release 2.0 synthesizes to 102,801 cells at RTL freeze. The whole
sign-off run of the first routed layout completed on one level in 93 minutes
at 4 jobs, with its largest process at 19.6 GB (record 24), so release 2.0
stays one level.

The injection queue brings the room compares back into the 64 entries as fit
flags and adds the queue's flops, while its removal of the 12-flit queue
saved about 4,200 cells in injection. Release 2.0 must stay at or below
108,000 synthesized cells by the sign-off command's count, without cutting
function. The first synthesis with the queue gave 120,397 cells, over that
budget by 12,397 (record 31, Injection queue sizes). Record 31 gives the
remedy. The fit of the sign-off command at this size is measured on the
first full pass (record 32).

DESTS sizes both directions alike:

* Transmit. The destination table, its pointers (one bit wider at 32), the
  timer scan's compares and pick, and the failed flags.
* Receive. The sources tracked by the dedup (valid, session and base in
  flops), the clear walk, and the ack coalescing state.
* The memories stay the same. The 2,048 window slots are shared out as
  DESTS windows, and the dedup macro uses DESTS of its 64 rows.

With the function of release 1.1 on both sides, the units grow as follows
from 32 to 64:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - unit
     - DESTS = 32 (release 1.1)
     - DESTS = 64 (release 2.0)
   * - destination table
     - 32 entries of 101 bits (93 in release 1.0), 3,232 flops, slots of 6
       bits and pointers of 7
     - 64 entries of 97 bits, 6,208 flops, slots of 5 bits and pointers of 6
   * - busy limit fields of each entry (busy_count, busy_at_limit,
       busy_stalled, busy_other, busy_failed)
     - 8 bits in each of 32 entries
     - 8 bits in each of 64 entries
   * - retransmit window
     - 64 flits a destination
     - 32 flits a destination, in the same 16 data and 8 metadata macros,
       with the same 11-bit flit address
   * - timer scan
     - 32 deadline compares, 32-way round-robin pick
     - 64 compares, 64-way round-robin pick, in the same cycles 0 and 1
   * - dedup
     - 32 sources of 17 bits in flops (base, session, valid and a fresh
       flag), 32 of the macro's 64 rows, a clear walk of 32 cycles
     - 64 sources, 1,088 flops, the whole 64x256 macro, a walk of 64 cycles
   * - ack coalescing
     - 32 sources of 25 bits (count, first commit time with its wrap bit,
       path and three flags), picked in 4 windows of 8, age scan of 32 cycles
     - 64 sources, 1,600 flops, 8 windows of 8, age scan of 64 cycles
   * - release
     - discard and resync pending flags for 32 destinations
     - for 64 destinations
   * - registers
     - FAILED_HI and BUSY_FAILED_HI read 0, PATH_INIT_HI is held but unused
     - all three live, for destinations 32 to 63

Below 64, only chips 0 to DESTS - 1 are reachable. Packets injected for a
chip at or above DESTS are accepted, dropped and counted in
TX_DROPPED_PACKETS. Heads and control flits from such a chip are dropped and
counted in RX_SESSION_DROPS without a reply, and the control flits still
count in CTL_RECEIVED. PATH_CLEAR and RESYNC for such a destination are
ignored. Release 2.0 tracks every chip ID of the link, so none of this
applies to it.

Protocol models
===============

We checked the message protocol and the destination table pipeline with two
Murphi models before the transmit window RTL, at the smallest sizes at which
requests collide. The message model has one sender and one receiver, and the
pipeline model one destination entry with its window slots. ``make model``
runs the four checks below in about 3 min 30 s, compilation included, before
those of release 1.1. ``make model-negative`` runs ten broken variants of
release 1.0 in about the same time, and every one of them fails. The notes that come with the models say what each
check leaves out.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - states
     - time
   * - protocol_faults
     - 2,968,339
     - 97 s
   * - protocol_resets
     - 852,329
     - 20 s
   * - pipeline_send
     - 334,065
     - 38 s
   * - pipeline_admit
     - 290,778
     - 36 s

The models settled these points of the protocol:

* An offer of the stored session whose start is 1 to 2047 ahead of the base
  moves the receiver's base up. Without it a resync after a failure never
  brings the two ends together, and a re-base at every offer takes a packet
  twice.
* SYNC_ACCEPT echoes the accepted offer's start. The receiver's base in its
  place would also expose a receiver re-based by a delayed copy of the
  sender's latest offer, which the echo leaves as the first known limit.
* An accept of another start makes the destination unsynced and offers from
  the head, once in an unsynced spell. Without it a receiver that is reset and
  re-based by a stale offer stays apart from a synced sender.
* An accept matches only while the head sequence still equals the start of
  the latest offer. Otherwise an accept of an offer sent before a resync or a
  failure discarded the window syncs the destination and clears its failed
  flag, although the receiver waits for sequences that were discarded.
* Delivery is exactly once but follows the order of arrival after a loss.
* A SYNC_REQ is ignored while an offer is pending.
* The window is written as flits are sent, so a resend never reads a slot
  that injection has reused, and the room rule needs only the head and the
  resend pointer. With the window written at admission, that room rule lets a
  resend read a reused slot.
* The slot metadata is written with the head at admission, and a resend stops
  at the tail that it saw at the pick.

The first known limit is the only state in which the message model lets a
synced sender and its receiver stay apart, with the receiver at the start of
the sender's latest offer and behind the head. The model does not combine a
receiver reset with a lost accept, and the second limit lies outside the
model, which resets the sender at most once.

For release 1.1 we checked the busy limit with two more message models before
its RTL. One is the release 1.0 model of the pair with the stall flag and the
busy count added, in which the receiver's consumer may stop for good. The
other has three chips (A, B and C) with head-of-line blocked injection, in
which C's consumer stalls for good or for a while and B's consumer waits on
its own injection. ``make model`` runs their three checks after the four
above, all seven in 11 min 7 s with compilation, and ``make model-negative``
runs seven more broken variants, seventeen in 5 min 53 s, every one of which
fails. The notes of the release 1.1 models say what each leaves out.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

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

The release 1.1 models settled these points:

* Only flagged BUSYs may be counted. When every BUSY that frees nothing is
  counted, a receiver that keeps taking is failed after a few busy drops, in
  the pair and among the three chips.
* The stall flag needs the injection term. Without it B is flagged while its
  consumer waits behind C, and C fails B.
* With the injection term only a chip whose consumer has stalled is ever
  failed. B resumes once it has failed C, and every packet for A and B is
  delivered, with or without a resync of C while it is still stalled.
* With BUSY_LIMIT = 0 a stall of C blocks A and B for good, as in release
  1.0.
* In the three chips, a stalled chip whose own injection is held by a chip
  that waits on it is not flagged, and nothing moves (Known limits).
* In the pair a timeout while a resend is still going out counts as a fault,
  because TIMEOUT is longer than a window's resend. Two such timeouts in a
  row would fail a stopped consumer by the retry rule and hide whether the
  busy limit works.

The three-chip model keeps a stall count of up to STALL_TIME ticks, set to 2
there, as the port does: a tick counts only while the delivery waits and the
chip's own injection does not, the count holds while the injection waits, and
it clears only when the delivery wait ends. The broken variant
``eco_pod_count_kept``, whose count never clears, fails. In the model's own
traffic the hold never comes into play, because no chip's injection waits
while its delivery does. In the cycle variant a flag set before the
injection began to wait stays set, and a scratch check with a marker for that
case found every later state able to deliver or drop every packet (1,486,827
states), which is the port's way out of the blocked cycle. Neither model
counts time, so the bounds of Busy limit rest on the derivation there and on
the bench.

For release 2.0 we checked the pick of the injection queue with a third
pipeline model before its RTL. It follows one destination from its list in
the queue to its window slots, cycle by cycle, with the registered fit flag,
the reservation, the mask of the head advance, the pick queue, the table's
injection port, release, the timer's rewind and a failure with its flush.
The other destinations appear only as a round robin that chooses
elsewhere. ``make model`` runs its two checks after the seven above, nine in
about 13 minutes with compilation, and ``make model-negative`` runs seven
more broken variants, 24 in about 6 minutes, every one of which fails. The
check ``queue_pick`` writes the head registers 3 cycles after the pick, as
the RTL does, and ``queue_pick_fast`` 2 cycles after it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - states
     - time
   * - queue_pick
     - 181,854
     - 97 s
   * - queue_pick_fast
     - 154,272
     - 82 s

The pick model settled these points:

* The flags count the reserved flits (design review Q1). From room alone a
  second pick made before the first has claimed its slots finds no room at
  issue, and without the wait for ``inj_room`` it overruns the window.
* The reservation returns at the head's issue, in the cycle of the claim.
  Returned when the candidate loads, the flags formed until the claim count
  the packet nowhere.
* The advance masks the flag as it is formed, not only the pick. Otherwise
  the flag formed from the old head registers picks again, from a list that
  may be empty.
* The drop bit of a pick is registered with its flag. Taken at the pick, a
  flag set by the failed flag and a matching accept in between give a normal
  pick without a room check.
* A pick with the drop bit reserves nothing. With drop picks reserving, a
  flush pushes the reserved count past the window.
* An append must never link behind the packet whose successor the advance
  reads. Linked there, the packet is stranded.

The RTL follows these rules with two differences of form. It makes the
reservation in the cycle after the choice, which the model places in the
choice's cycle. The mask and the masked flag keep the destination from the
round robin until its flag is formed again with the reservation, so no pick
sees the gap, and the first next pick falls in the same cycle as in the
model. The model lets an append wait while the advance runs, where the RTL
forwards it. An append to a list whose only packet is picked writes the head
registers, and an advance runs only while the list holds a second packet,
so the tail is never the packet being advanced. An assertion checks this
and has not fired in the twelve runs at either pool size, but no model
covers the forwarding. No bench run makes the case of the drop bit (a flag
set by the failed flag and cleared by an accept before the pick), so only
the model covers it.

The model leaves out the other destinations, chunks, banks, the reader's
flit stream, the cap, the free map, sync offers, sequences, the window data
and core reset. It has 3 slots, packets of 1 or 2 flits, 2 packets in the
list and 2 picks in flight before the candidate. The notes of the models
say the rest.
