=======================
lnk_port specification
=======================

The design
==========

lnk_port is one fabric link port of the accelerator die. It sends the fabric's
packets over a PHY to a switch and receives packets from the same PHY over four
lanes. Packets cross up to four switch hops to any of 64 chips, so the port
keeps its own copy of every packet it sends until the far end acknowledges it.
On a timeout it resends the packets of that destination in order (go-back-N),
on the alternate path when the current one has stopped answering. The far end
drops duplicates, so the fabric behind it sees each packet once.

The block is flat, on ASAP7, with a core clock of 1.35 GHz (740 ps). It holds
about 80,000 placed instances and 33 SRAM macros.

Data flow
---------

Transmit runs east to west along the south half of the block:

* Injection (``fab_in_*``, east edge) admits a packet when the window of its
  destination has room for all of its flits.
* The destination table gives the packet its sequence number and slot.
* The arbiter fills the link header, computes the CRC and drives the PHY
  transmit port (``phy_tx_*``, west edge). Each flit is written into the
  retransmit window as it is sent.
* Acks from the receive side free window slots. The timer scan picks a
  destination whose deadline has passed, and the resend unit reads its window
  back into the arbiter.

Receive runs west to east along the north half:

* Each lane (``rx_*``, west edge) finds its alignment markers on its own
  recovered clock and writes its words into an elastic buffer.
* The deskew reads the four buffers in the core clock, lines the lanes up at
  their markers and pops one 256-bit flit at a time.
* The flit check tests the CRC and frames packets. Control flits go to the
  transmit side, data packets to the dedup.
* The dedup drops duplicates and keeps a sequence bitmap per source. Good
  packets wait in the receive buffer until delivery (``fab_out_*``, east edge)
  takes them, and the ack coalescing asks the arbiter for acks.

The APB register bank (north edge) holds the chip ID, timeouts, path selects,
status and counters.

In normal operation the fabric injects packets of 2 to 9 flits for chips 0 to
63. The port numbers them per destination, sends them on the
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
     - for ACK, BUSY and SYNC_ACCEPT the path of the latest packet received
       from that chip, for SYNC_REQ the path of the head that caused it, for
       SYNC_OFFER the destination's current path
   * - [192:190]
     - ctype
     - control type
   * - [189:187]
     - session
     - session, meaning by type (below)
   * - [197:194], [186:0]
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

Packets are contiguous on the link. Control flits are sent only between
packets. The port sends no idle flits and leaves ``phy_tx_valid`` low
instead. A gap in the middle of a packet (``phy_tx_valid`` low) is allowed and
is invisible to the far end's framing, because the far-end PHY does not mark
such slots valid.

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
* A packet of ``L`` flits for destination ``d`` is admitted only if
  ``L <= WINDOW - (tail - older(head, resend))``, with the pointers modulo
  ``2 * WINDOW``. ``older`` is whichever of the head and the resend pointer is
  further behind the tail. While no resend is active the resend pointer equals
  the head.
* A packet that cannot be admitted holds ``fab_in_ready`` low. This
  head-of-line blocking of every destination is intended.
* The receiver acks cumulatively, per source, on the path of the latest packet
  from that source. An ACK goes out after ACK_CFG.count packets have been
  committed from that source or ACK_CFG.age ticks after the first commit not
  yet acked, whichever comes first (a count of 0 acts as 1).
* A duplicate is acked at once, because the earlier ack may have been lost.
* An ACK whose seq lies after the oldest unacked sequence and not after the
  next sequence (modulo 4096) is progress. Release frees every packet with a
  sequence below it, walking the slot metadata from the head slot. The
  deadline is re-armed (or disarmed if the window is now empty and no offer is
  pending), retries are cleared and the progress flag is set.
* An ACK equal to the oldest unacked sequence changes nothing. Any other ACK is
  stale and ignored.
* The sender discards every ACK, BUSY, SYNC_ACCEPT and SYNC_REQ whose session
  differs from its own current session, so acks from before a reset of either
  end cannot free new packets.

The deadline is armed to ``time_now + TIMEOUT`` when the head flit of a new
packet is taken by the PHY port while the destination's deadline is not armed.
It is also armed when a sync offer is sent, and re-armed on progress, on BUSY,
on SYNC_ACCEPT and at each timeout.

Timeouts and path failure
-------------------------

A destination expires when its deadline is armed and ``time_now`` has reached
it. The compare is wrap-safe (``(time_now - deadline) mod 65536 < 32768``). The
timer scan picks one expired destination per cycle, round robin. At a pick:

* If retries equal RETRY_LIMIT, the destination is marked failed (below).
* Otherwise retries are incremented and the window is resent go-back-N from the
  head. A pending sync offer is sent again ahead of the resend.
* If the progress flag is clear (no progress since the previous timeout), the
  current path is declared failed and the resend goes out on the other path.
  If the other path is marked failed too, both marks clear and the path
  toggles all the same.
* The progress flag is then cleared. It is set after reset and sync, so the
  first timeout after progress resends on the same path, and a single lost or
  corrupted flit does not move a destination off a working path.

The resend covers the slots from the head to the tail as it stood at the pick.
Packets admitted later go out as new packets. At the start of each resent
packet the resend pointer moves up to the head if release has passed it, so a
resend never reads a slot that injection may reuse.

Busy acks
---------

A receiver whose buffer cannot take a packet drops it and sends BUSY at once.
BUSY frees slots like an ACK, re-arms the deadline, clears retries and sets
the progress flag, and the path stays. A receiver that stays busy therefore
does not make the sender fail a path or a destination.

Failed destinations
-------------------

When a destination reaches the retry limit its window is discarded (the head
moves to the tail, and the flits are counted in TX_DISCARDED_FLITS), its
deadline is disarmed and any pending offer is dropped. Later packets for it
are accepted from the fabric, dropped and counted in TX_DROPPED_PACKETS, so
that they do not block injection. FAILED_LO and FAILED_HI show the flags. The
destination leaves this state only through the resync command.

Sessions and sync
-----------------

The session is a 3-bit number that software writes into CTRL together with
enable. After every core reset of the port software uses the previous session
plus one, modulo 8. Heads and control flits carry it.

Sender side:

* After a core reset every destination is unsynced. When the first packet for
  an unsynced destination is admitted, the sender first sends SYNC_OFFER with
  the start sequence equal to the oldest unacked sequence, then sends the data
  without waiting. The destination's path is loaded from PATH_INIT at that
  point.
* The offer is sent again at each timeout, ahead of the resend, until a
  SYNC_ACCEPT arrives with the sender's session and that start sequence. The
  destination is then synced, the deadline re-armed, retries cleared and the
  progress flag set.
* A SYNC_REQ with the sender's current session makes a synced destination
  unsynced. The offer is sent at once with the start sequence equal to the
  head sequence, then the window is resent. A SYNC_REQ for a destination that
  already has an offer pending is ignored, to avoid a burst of offers.

Receiver side, per source: a valid flag, the stored session, the base (next
expected sequence) and a 256-bit bitmap.

* SYNC_OFFER. If the source is not valid, or the offer's session is newer
  (``(offer - stored) mod 8`` in 1 to 3), the receiver re-bases (session and
  base from the offer, bitmap cleared, valid set) and sends SYNC_ACCEPT. An
  offer with the stored session is accepted again without any change, so a
  resent offer does not re-base. An older session (difference 4 to 7) is
  dropped and counted in RX_SESSION_DROPS.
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

One ack request per source is pending at a time. A newer request for the same
source replaces an older one that has not been sent.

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

Writing a destination number to RESYNC makes it unsynced and sends an offer at
once with the start sequence equal to its next sequence, even with an empty
window. A window that still holds flits is discarded and counted. The failed
flag clears when the matching SYNC_ACCEPT arrives. The offer is resent at each
timeout and counts towards the retry limit like a resend. At the limit the
destination is failed (again) and the offer stops. Software can then write
RESYNC once more.

Enable
------

CTRL.enable is cleared by a core reset. The port runs only while enable is set
and the dedup clear walk has finished. While it does not run:

* ``fab_in_ready`` is low,
* nothing is sent on the PHY port,
* every received flit is ignored (not delivered, not acked, not counted),
* packets already in the receive buffer are still delivered.

When enable is cleared while traffic runs, a packet in progress on injection
or on the PHY port is completed first, and a packet being received is dropped.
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
     - injection framing, admission by room, destination checks
   * - lnk_dest_table
     - core_clk
     - 64 entries of 88 bits in flops, three read-modify-write ports
   * - lnk_tx_window
     - core_clk
     - retransmit data and slot metadata, cut-through writes, resend reads
   * - lnk_timer_scan
     - core_clk
     - time base and prescaler, 64 deadline compares, round-robin pick
   * - lnk_resend
     - core_clk
     - go-back-N resend, path choice, retry limit
   * - lnk_release
     - core_clk
     - applies received acks, frees whole packets from the head slot
   * - lnk_tx_arb
     - core_clk
     - picks control flits, resends and new packets, header, CRC, PHY port
   * - lnk_lane_rx (x4)
     - rx_clk<i>
     - marker search and lock, write side of the elastic buffer
   * - lnk_deskew
     - core_clk
     - read side of the elastic buffers, 16-word FIFO per lane, flit assembly
   * - lnk_flit_check
     - core_clk
     - CRC check, kind decode, framing
   * - lnk_dedup
     - core_clk
     - per-source base and session in flops, bitmaps in the macro, clear walk
   * - lnk_rx_buffer
     - core_clk
     - 512-flit buffer, commit and rewind, delivery port
   * - lnk_ack_coalesce
     - core_clk
     - per-source ack state and requests to the arbiter
   * - lnk_apb_regs
     - apb_clk, core_clk
     - APB slave, toggle handshake, registers and counters

The transmit units are grouped in ``lnk_tx_core`` and the core-clock receive
units in ``lnk_rx_core``. The four ``lnk_lane_rx`` sit directly under
``lnk_port`` because they are placed at the west edge in their own clock.

Arbitration
-----------

The arbiter chooses at packet boundaries. Control flits come first, then
resends and sync offers, then new packets. After eight control flits in a row
one new packet or resend goes out, so that no class starves. During the
sustained workload the PHY is ready in 20 of every 27 cycles and every one of
those cycles must carry a flit (see the throughput figures below).

Destination table update
------------------------

The update of a table entry takes one cycle and is visible to every port in
the next cycle. Injection, ack release and the timer scan can hit the same
destination on consecutive cycles, so it cannot be longer.

Through a 64:1 read mux, the 12-bit compare and a global write enable, the
loop would need about 760 to 820 ps at SS against about 684 ps available. The
loop is therefore local to each entry. Each port's destination is decoded into
a one-hot select a cycle ahead, registered and replicated. Every entry compares
its own sequences and room with the port's broadcast inputs and forms its own
write enable, which needs about 330 ps. The 64:1 read only feeds the ports'
outputs.

Fields have an owner port each, so updates by two or three ports in one cycle
merge. Release and the timer both write the deadline, retries and the
progress flag. Release wins in the same cycle, because an ack that arrives with
a timeout shows that the path works. Decisions taken by the timer in that
cycle use the values read at its start.

Timeout path
------------

From the cycle in which ``time_now`` reaches the deadline (with PRESCALE at 0)
to the cycle in which the first resent flit is valid on ``phy_tx_*`` with
``phy_tx_ready`` held high, at most 12 cycles may pass when no other flit
competes. The plan uses 9.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - stage
     - unit
   * - 0
     - ``time_now`` equals the deadline
     - lnk_timer_scan
   * - 1
     - 64 deadline compares, registered
     - lnk_timer_scan
   * - 2
     - round-robin pick, registered
     - lnk_timer_scan
   * - 3
     - table update (path, retries, resend pointer)
     - lnk_dest_table, lnk_resend
   * - 4
     - bank address register
     - lnk_tx_window
   * - 5
     - macro read (data and metadata)
     - lnk_tx_window
   * - 6
     - bank mux to the egress register
     - lnk_tx_window
   * - 7
     - header fill
     - lnk_tx_arb
   * - 8
     - CRC-32
     - lnk_tx_arb
   * - 9
     - output register, ``phy_tx_valid`` high
     - lnk_tx_arb

The three spare cycles are not meant for a deeper window read. The macro read
into the channel register takes about 320 ps and the CRC over 224 bits about
450 ps, both within one cycle.

Receive pipeline
----------------

The dedup reads a source's base from flops in the macro's address cycle and
registers the 8-bit offset, so the bit pick after the read has the whole next
cycle. The bitmap is read at the head flit and written at commit. Two packets
from one source back to back are handled by forwarding the first one's commit
into the second one's check.

The receive buffer is two banks (even and odd flit address). A packet's flits
are written as they arrive and become visible at commit, so a dropped packet
rewinds the write pointer. Reads have priority. A write that meets a read in
its bank waits in a two-flit register, so a backlog drains while flits keep
arriving at line rate.

Destination table
=================

Each of the DESTS entries holds the fields below. The widths are for DESTS of
64 (32-flit windows, 5-bit slots and 6-bit pointers with a wrap bit). The
transmit RTL fixes the final layout of the 88 bits. The rows here follow from
the protocol rules and are provisional until then.

.. list-table:: Destination entry (provisional)
   :header-rows: 1
   :widths: 20 8 18 14 40

   * - field
     - bits
     - written by
     - reset
     - meaning
   * - next_seq
     - 12
     - injection
     - 0
     - sequence of the next admitted packet
   * - tail
     - 6
     - injection
     - 0
     - slot after the last admitted flit, with wrap bit
   * - head_seq
     - 12
     - release
     - 0
     - sequence of the oldest unacked packet
   * - head
     - 6
     - release
     - 0
     - slot of the oldest unacked flit, with wrap bit
   * - resend_ptr
     - 6
     - timer
     - 0
     - next slot to resend, equal to head when no resend is active
   * - resend_active
     - 1
     - timer
     - 0
     - a go-back-N resend is in progress
   * - deadline
     - 16
     - timer, release
     - 0
     - time base value at which the destination expires
   * - armed
     - 1
     - timer, release
     - 0
     - the deadline is valid
   * - retries
     - 4
     - timer, release
     - 0
     - timeouts since the last progress
   * - progress
     - 1
     - timer, release
     - 1
     - an ack or busy ack arrived since the last timeout
   * - path
     - 1
     - timer
     - PATH_INIT
     - current path
   * - path_failed
     - 2
     - timer, command
     - 0
     - per-path failed marks, cleared by PATH_CLEAR
   * - synced
     - 1
     - timer
     - 0
     - the far end has accepted an offer in this session
   * - offer_pending
     - 1
     - timer
     - 0
     - a sync offer waits for its accept
   * - offer_seq
     - 12
     - timer
     - 0
     - start sequence of the pending offer
   * - failed
     - 1
     - timer
     - 0
     - retry limit reached

These rows add up to 83 bits.

Memories
========

All 33 macros are single-port, with pins on the left edge (M4) and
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

Address mapping:

* Retransmit window. The address is ``{destination, slot}``, 11 bits at either
  size of DESTS. Bits [10:8] select the bank and bits [7:0] the row. Bank
  ``k`` is macros ``2k`` (flit bits [127:0]) and ``2k+1`` (bits [255:128]).
  A destination's window therefore lies in one bank, which keeps a resend in
  one pair of macros.
* Slot metadata. Macro ``k`` holds bank ``k``'s slots at the same row. The word
  is send time [31:16], length [15:12] and sequence [11:0]. Release and resend
  use it at a packet's first slot.
* Dedup. The row is the source chip, and bit ``i`` stands for sequence
  ``base + i``.
* Receive buffer. For flit address ``F`` (9 bits), bit 0 selects the bank and
  bits [8:1] the row. Macro ``4b + j`` of bank ``b`` holds flit bits
  ``[64j+63:64j]``.

A window bank is written only as new flits are sent and read only to resend.
The arbiter serializes packets, and it issues a resend's first read only after
the last write of the packet before it, so a read and a write do not meet in one
bank.

Main sizes and margins
======================

Throughput
----------

* The lanes carry 4 x 64 bits at 1.0 GHz, 256 Gb/s. One word per lane arrives
  every 1.351 core cycles (1.3509 at +300 ppm), so the receive path needs 0.74
  flits per core cycle and is built for one.
* The sustained workload holds the PHY ready in 20 of every 27 core cycles.
  20 flits in 27 x 0.74 ns give 256.26 Gb/s, 0.1% above the target, so the
  arbiter must fill every ready cycle. Data, resent and control flits all
  count. The fabric's payload rate is lower by the header, the CRC and the
  acks.
* With all 64 sources active, each source sends a packet every 352 ns at an
  average of 5.5 flits. The reset value of ACK_CFG.age (16 ticks of 16 cycles,
  189 ns) is shorter, so nearly every packet gets its own ack, which takes
  about one transmit slot in 6.5. A larger age lowers that share and adds to
  the round trip.

Window and round trip
---------------------

A window of 32 flits per destination at 64 destinations (2,048 flits) lasts
2.05 us at line rate when every destination has its share (one flit every 64
ns). The round trip from sending a flit to its ack must stay below that, less
the ack age, or the windows throttle. At DESTS of 32 each window is 64 flits
and each share one flit every 32 ns, so the figure stays 2.05 us. A single
active destination is limited to 32 flits per round trip.

The reset TIMEOUT of 0x400 ticks at PRESCALE 0x000F is 16,384 cycles, 12.1 us,
well above the round trip. The wrap-safe compare allows TIMEOUT up to 0x7FFF.

Sequence space
--------------

At most 16 packets (32 at DESTS of 32) are in flight per destination, because
packets have at least two flits. The receiver accepts offsets up to 255 and
takes 2,048 or more as behind, so the 12-bit sequence and the 256-bit bitmap
have a wide margin on both sides. The 16-bit time base and send times wrap
safely for any TIMEOUT up to 0x7FFF.

Deskew depth
------------

Lane-to-lane skew is up to 8 ns, 8 words. The crossing latency of the lanes
differs by up to about 1.74 ns (one rx_clk cycle and one core_clk cycle of
synchronizer uncertainty), 2 more words. The pop register adds one. The
earliest lane therefore holds up to 11 words while it waits at its marker. The
16-word FIFO leaves 5 words, about 5 ns more skew.

Elastic buffer depth
--------------------

A word is visible to the core side 2 to 3 core cycles after its write pointer
changes, and the core side reads one word per cycle, faster than the lane
writes. At most 4 words are in the buffer. The write side sees the read
pointer another 2 to 3 rx_clk cycles late, so it can count up to 7. The 8
entries do not fill, and the write side needs no stall. A core-side stall
that could overflow it does not exist, because the deskew FIFOs do not fill and
the receive path has no backpressure towards the lanes.

Receive buffer
--------------

512 flits take a delivery stall of 512 ns (692 core cycles) at line rate
before the first busy drop. Reads take one bank per cycle, so each bank is free
at least once in any two cycles. Writes arrive at most 20 in 27 cycles, so a
waiting write leaves its register within one cycle and the two-flit register
never overflows.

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

* Each lane's write and read pointers, Gray-coded, through 2-stage
  synchronizers. The FIFO words are qualified by the pointer.
* Each lane's lock status into core_clk, through a synchronizer.
* The APB request and acknowledge toggles, through synchronizers. The held
  address and data are qualified by the toggle.
* AM_INTERVAL, which reaches the rx domains as a static value. Software
  changes it only while the port is disabled, because the lanes lose lock
  while it changes.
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
reset synchronously from that output. The handshake outputs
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
       CHIP_ID and the destination table. The windows and the receive buffer
       are emptied and the packets in them are lost. After release the dedup
       bitmaps are cleared by a 64-entry walk, and every destination and
       source starts unsynced.
     - The lanes keep their lock. Each elastic buffer is flushed while the
       lane sees the core reset, and the deskew aligns again at the next
       marker. The APB side answers every access with ``apb_pslverr`` while it
       sees the core in reset and abandons a pending one the same way.
   * - rx_rst_n<i>
     - Lane ``i``'s marker logic, lock and write side.
     - The core side flushes that lane's read side and its deskew FIFO. The
       deskew stops until the lane locks again (two marker intervals, 8.2 us
       at the reset AM_INTERVAL). The packet in progress is dropped, and flits
       torn by the reset may count in RX_CRC_ERRORS. The other lanes and the
       transmit side run on.
   * - apb_rst_n
     - The APB slave and its half of the handshake. An access in progress is
       abandoned.
     - The core clears its half of the handshake. Core registers keep their
       values and traffic runs on. A write whose request had reached the core
       may or may not have taken effect.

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
then runs the 64-cycle clear walk (47.4 ns). The port stays disabled until the
walk ends, at most 67 cycles (49.6 ns) after release, and STATUS shows it. The
APB side sees the core out of reset at most 3 apb_clk cycles (30 ns) after
the core leaves reset. A second core reset during the walk restarts it.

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
resets and stay out of the chains, so no chain ends on a synchronizer's first
stage. ASAP7's SDFH cell has only an inverted output, so data inverts along a
chain.

* ``scan_mode`` high forces every synchronized reset inactive.
* ``scan_en`` selects the scan input of every scan flop and is the test enable
  of every clock gate (``lnk_icg``), so every gated register shifts.
* In the shift mode all clocks run at 100 MHz on their own ports.

Floorplan
=========

Outline
-------

Macros take 32,455 um2 and standard cells an estimated 15,000 um2. At 66%
utilization the core needs 71,900 um2. With an aspect of 1.4, taller than
wide, that gives a core near 227 x 318 um (65.7%), with the long edges west and
east. RTL freeze fixes the outline from the measured area.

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
every row gets taps. Every macro has a 2 um halo, which keeps the rows beside
it free for taps and for the hold buffers of its pins.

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
     - 0.59 um over 159 um
   * - west, south half
     - PHY transmit
     - 258
     - 0.62 um over 159 um
   * - east, north half
     - delivery
     - 268
     - 0.59 um over 159 um
   * - east, south half
     - injection
     - 268
     - 0.59 um over 159 um
   * - north
     - APB, core_clk, core_rst_n, scan
     - 113
     - 2.0 um over 227 um
   * - south
     - none
     - 0
     -

Each lane's pins are grouped together, with its clock in the middle of its
group.

Power grid
----------

* Rails on M1 and M2 along the rows.
* A mesh on M8 and M9. Intermediate straps are kept sparse, and M1 to M7 carry
  signals only.
* Macros connect from their M4 supply pins up to the mesh where it crosses
  them.
* For IR analysis the grid is fed at points on the M9 straps on a 50 um pitch
  for each net, standing for the die's bumps.
* Static IR drop is at most 2% of the supply on each net. Each active
  fakeram_256x128 counts 5 mW and each smaller macro 2 mW, 114 mW with all 33
  active. The cells' power comes from the workload run's activity.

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

Sizing parameter
================

DESTS, the number of destinations tracked, is 64 (range 32 to 64).
``WINDOW = 2048 / DESTS`` flits per destination. Chip IDs on the link stay 6
bits at any size.

At DESTS of 32 the memories stay the same, each window doubles to 64 flits and
the pointers grow by one bit. The destination table and the timer scan halve
and the instance count falls by about a third. Only chips 0 to 31 are then
reachable. Packets injected for chips 32 to 63 are accepted, dropped and
counted in TX_DROPPED_PACKETS. Heads and control flits from those chips are
dropped and counted in RX_SESSION_DROPS without a reply.

Protocol models
===============

The message protocol and the destination table pipeline are model-checked
before the transmit window RTL, at two destinations with small windows.

* The message model covers retry, dedup, acks, path switching, loss in one
  direction of one path, duplication and reordering, busy acks, a reset of
  either end with stale sync and control flits, and resynchronization.
* The pipeline model covers the three table ports on one entry in consecutive
  cycles, and a resend racing release and injection over the same slots.

Every counterexample becomes a bench test.
