=====================
lnk_port interface
=====================

The port has four traffic interfaces (four receive lanes, the PHY transmit
port, fabric injection and fabric delivery), an APB slave for its registers,
one reset per clock domain and the scan ports. Every output comes from a
register. No path runs combinationally from an input port to an output port,
apart from the reset gating of the handshake outputs.

Release 1.1 adds no port or pin and moves no register address or field. It
adds the stall flag in BUSY flits, STALL_TIME, BUSY_LIMIT in a free field of
RETRY_LIMIT, two read-only registers of busy failures and one counter.
Where release 1.1 differs, the text below says so, and the text marked as
release 1.0 describes the released layout.

Release 2.0 (lnk_port_pod64) has the ports, pins and timing budgets of
release 1.1, and wherever the text below names release 1.1, release 2.0
behaves the same. It tracks DESTS = 64 chips where releases 1.0 and 1.1
track 32, so every chip ID of the link is reachable, each window holds 32
flits instead of 64, and FAILED_HI, BUSY_FAILED_HI and PATH_INIT_HI serve
destinations 32 to 63. It takes injected packets into an injection queue and
sends them by destination, so its injection rules differ (Injection), and it
adds QUEUE_CAP, QUEUE_LEVEL and the counter TX_QUEUE_FREED to the register
map. Releases 1.0 and 1.1 do not change.

Ports
=====

Lanes
-----

``<i>`` is 0 to 3, written as the last character of the name (``rx_data2``).

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 12 42

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - rx_clk<i>
     - in
     - 1
     -
     - west
     - recovered clock of lane ``i``, 1.0 GHz +/-300 ppm
   * - rx_rst_n<i>
     - in
     - 1
     - async
     - west
     - reset of lane ``i``'s domain, active low
   * - rx_data<i>
     - in
     - 64
     - rx_clk<i>
     - west
     - lane word, flit bits ``[64i+63:64i]`` or a marker
   * - rx_valid<i>
     - in
     - 1
     - rx_clk<i>
     - west
     - the word carries a flit part or a marker

PHY transmit
------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 12 42

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - phy_tx_data
     - out
     - 256
     - core_clk
     - west
     - link flit
   * - phy_tx_valid
     - out
     - 1
     - core_clk
     - west
     - a flit is offered
   * - phy_tx_ready
     - in
     - 1
     - core_clk
     - west
     - the PHY takes the flit

Fabric
------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 12 42

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - fab_in_data
     - in
     - 256
     - core_clk
     - east
     - injected flit, kind in bits [223:222] (1 head, 2 body)
   * - fab_in_chip
     - in
     - 6
     - core_clk
     - east
     - destination chip, valid with a head
   * - fab_in_len
     - in
     - 4
     - core_clk
     - east
     - packet length in flits, valid with a head
   * - fab_in_valid
     - in
     - 1
     - core_clk
     - east
     - a flit is offered
   * - fab_in_ready
     - out
     - 1
     - core_clk
     - east
     - the port takes the flit
   * - fab_out_data
     - out
     - 256
     - core_clk
     - east
     - delivered flit as received, header and CRC included
   * - fab_out_chip
     - out
     - 6
     - core_clk
     - east
     - source chip, the same on every flit of a packet
   * - fab_out_len
     - out
     - 4
     - core_clk
     - east
     - packet length, the same on every flit of a packet
   * - fab_out_valid
     - out
     - 1
     - core_clk
     - east
     - a flit is offered
   * - fab_out_ready
     - in
     - 1
     - core_clk
     - east
     - the fabric takes the flit

APB, core and test
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 12 42

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - apb_clk
     - in
     - 1
     -
     - north
     - register clock, 100 MHz
   * - apb_rst_n
     - in
     - 1
     - async
     - north
     - reset of the APB domain, active low
   * - apb_psel
     - in
     - 1
     - apb_clk
     - north
     - APB select
   * - apb_penable
     - in
     - 1
     - apb_clk
     - north
     - APB access phase
   * - apb_pwrite
     - in
     - 1
     - apb_clk
     - north
     - write access
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - north
     - byte address
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - north
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - north
     - read data
   * - apb_pready
     - out
     - 1
     - apb_clk
     - north
     - access complete
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - north
     - access failed
   * - core_clk
     - in
     - 1
     -
     - north
     - core clock, 1.35 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - reset of the core domain, active low
   * - scan_mode
     - in
     - 1
     - static
     - north
     - test mode, forces every internal reset inactive
   * - scan_en
     - in
     - 1
     - static
     - north
     - shift enable and clock gate test enable
   * - scan_in
     - in
     - 13
     - per chain
     - north
     - chain inputs (0 to 7 core_clk, 8 to 11 rx_clk0 to rx_clk3, 12 apb_clk)
   * - scan_out
     - out
     - 13
     - per chain
     - north
     - chain outputs, in the same order

Port timing
-----------

Budgets count from the mean clock arrival at the registers of the port's
domain.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - mode
     - external delay
   * - rx_data<i>, rx_valid<i>
     - func
     - 350 ps input, against rx_clk<i> (the PHY is abutted)
   * - phy_tx_*
     - func
     - 300 ps input and output
   * - fab_*
     - func
     - 370 ps input and output (the switch is across a channel)
   * - apb_*
     - func
     - 5 ns input and output
   * - all
     - shift
     - 3 ns input and output, every clock 10 ns

Transfers
=========

A transfer on ``fab_in``, ``fab_out`` or ``phy_tx`` happens at a rising edge
of core_clk at which valid and ready are both high.

* The sender of valid keeps valid high and the data stable until the transfer.
  The port's own valid outputs (``fab_out_valid``, ``phy_tx_valid``) break this
  only in a core reset, when they fall at once.
* Ready may rise and fall in any cycle and does not wait for valid. The port's
  ready (``fab_in_ready``) is registered and never depends on the current
  cycle's inputs.
* While its domain is in reset, a port accepts and offers nothing. The
  handshake outputs fall in the cycle the reset input falls, without waiting
  for a clock edge.

Sending on the PHY
------------------

* Packets are never interleaved. Control flits go out only between packets.
* There is no gap inside any packet. Once the head of a packet, new or
  resent, has been offered, ``phy_tx_valid`` stays high until the last flit
  of that packet is taken, however ``phy_tx_ready`` and the fabric behave.
  The only exceptions are a core reset and clearing enable (Enable and
  sessions).
* The port never offers idle flits.
* While the port is disabled, ``phy_tx_valid`` stays low.
* In release 1.1 bit 186 of a BUSY flit carries the receiver's stall flag
  (lnk_port specification, Link format and Busy limit). It is 0 in every
  other flit, and in every flit of release 1.0.

Injection
---------

* The fabric marks each flit in ``fab_in_data[223:222]`` (1 head, 2 body).
  ``fab_in_chip`` and ``fab_in_len`` are read with a head only.
* In frame, the head and the next ``fab_in_len - 1`` flits form the packet,
  whatever their kind bits say.
* Out of frame, the port accepts and discards flits until one marked head. It
  is out of frame after a core reset and whenever the port starts to run after
  being disabled.
* A head whose length is outside 2 to 9 is dropped and counted in
  TX_DROPPED_PACKETS, and the port goes out of frame.
* In releases 1.0 and 1.1 the port takes up to 12 flits into its injection
  queue before admission, whatever the room, and ``fab_in_ready`` is high
  while the queue has space.
* In releases 1.0 and 1.1 the oldest queued packet is admitted when its head
  issues into the egress, and it takes its sequence and slots in that cycle.
  The head issues only when all of the packet's flits are queued and the
  destination's window has room for the whole packet (the room rule of the
  specification). Until then every packet behind it waits, and
  ``fab_in_ready`` falls once the queue is full. This head-of-line blocking
  is intended there.
* A packet takes its sequence and slots when its head issues into the
  egress, in every release. The PHY port takes a head three or more cycles
  after its issue. The next
  packet for the same destination can issue before that, and it carries the
  next sequence.
* A gap between the flits of a packet on ``fab_in`` delays that packet and
  the ones behind it, and opens no gap on the PHY port.
* A packet for a failed destination, or for a chip at or above DESTS, is
  accepted at full rate, dropped and counted in TX_DROPPED_PACKETS.
* The port overwrites the header fields, the kind and the CRC. The payload is
  ``fab_in_data[189:0]`` in a head flit and ``[221:0]`` in a body flit.

Injection in release 2.0
------------------------

Release 2.0 writes every packet that it takes into an injection queue of
512 flits, counted in chunks of 4 flits (128 chunks). A packet of ``L``
flits takes ceil(L / 4) chunks (one for 2 to 4 flits, two for 5 to 8, three
for 9), and every chunk of the packet is taken when its head is admitted. A
packet can leave the queue only once all of its flits are in it.

The egress takes new packets from the queue by destination. It picks, in
round-robin order, among the destinations whose head packet fits the window
by its own length, counting the room (the room rule of the specification)
less the lengths of the packets that were picked for that destination and
have not yet issued. The packet then issues as in release 1.1.

* Packets for one destination leave in the order in which the port took
  them.
* Packets for different destinations may leave in any order. The fabric
  must not rely on the order across destinations.
* A destination whose window has no room for its next packet holds only its
  own packets.
* One destination is picked at most once in 5 cycles. A run of 2-flit
  packets to a single destination leaves at 2 flits in 5 cycles until its
  window fills, and packets for other destinations fill the cycles between.

``fab_in_ready`` is registered and falls only:

* when the queue is full, that is, the pool has fewer free chunks than the
  packet at the head of the stream needs,
* when the packet at the head of the stream is for a destination at its cap,
  one that holds QUEUE_CAP chunks or more while QUEUE_CAP is not 0,
* while two writes wait for their banks in the port's write stage, which
  reads of the queue can cause for a few cycles,
* in a core reset, and after it until the queue's set-up has ended (a few
  cycles),
* while the port does not run (Enable and sessions).

While it is low because of the first two, every packet behind the head of
the stream waits, whatever its destination. The stream still keeps this
wait, and QUEUE_CAP bounds the share of the queue that one destination can
take before the stream waits for it.

The third condition comes with reads of the queue, not with the fabric's
traffic alone. In a bench scenario with the fabric offering a little less
than the PHY takes, it held the stream in about one cycle in nine, and the
PHY sent 0.4% to 0.9% below 256 Gb/s (lnk_port specification, Ready at
injection).

* A packet for a failed destination, for a chip at or above DESTS or with a
  bad length is accepted, dropped and counted in TX_DROPPED_PACKETS as in
  release 1.1, and never enters the queue. So is a packet for a destination
  whose queued packets are being dropped after a failure. The port decides
  this one cycle before the packet's head reaches the queue, so a head that
  arrives there in the cycle in which its destination fails still enters the
  queue and is dropped at issue, counted in TX_DROPPED_PACKETS and in
  TX_QUEUE_FREED.
* When a destination fails at the retry limit or the busy limit, the packets
  that wait for it in the queue, and a packet picked for it whose head has
  not issued, are dropped without being sent. They take no sequence, and
  each is counted in TX_DROPPED_PACKETS and in TX_QUEUE_FREED.
* A RESYNC leaves the destination's queued packets in the queue, in order,
  and they go out behind the sync offer.
* While the port does not run, the queue keeps its packets.

Delivery
--------

* Committed packets are delivered in commit order. Flits of one packet are
  delivered in order and never interleaved with another packet's, with
  ``fab_out_chip`` (source) and ``fab_out_len`` on every flit.
* Every packet is delivered exactly once, except across a core reset of this
  port. Packets that it delivered before the reset, and whose ack had not
  reached their sender, are delivered again after it. So are the copies of a
  resend whose offer and packets are still on the way at the reset, although
  the sender has their acks, because that delayed offer re-bases this port.
  No other packet is delivered twice.
* The packets of one source arrive in sequence order only on a link without
  loss or reordering. After a loss the packets behind the lost one are
  delivered first and the resent packet later.
* A committed packet reaches ``fab_out_valid`` 3 core cycles after its
  commit, when the delivery port is free.
* ``fab_out_valid`` may be low between the flits of a packet.
* Delivery goes on while the port is disabled, until the receive buffer is
  empty.
* While ``fab_out_ready`` stays low the receive buffer fills. A packet of
  ``L`` flits fits while the buffer holds fewer than 512 - ``L`` flits, so
  at most 511 flits wait there and 3 more at the delivery port (514 in all).
  A packet that does not fit is dropped, counted in RX_BUSY_DROPS and answered with BUSY,
  and its sender keeps it and resends it. In release 1.0 it does so without
  a limit, so a consumer that never takes its packets holds its senders
  until software clears CTRL.enable on this port (lnk_port specification,
  Busy acks).
* In release 1.1 the port counts the ticks in which ``fab_out_valid`` stays
  high without a transfer, and once the count reaches STALL_TIME every BUSY
  that it sends carries the stall flag. A tick after a cycle in which
  ``fab_in`` held a flit back (``fab_in_valid`` high, ``fab_in_ready`` low) is
  not counted, and the count holds over it. A transfer at ``fab_out``, or
  ``fab_out_valid`` low, clears the count and the flag. A sender whose
  BUSY_LIMIT is set fails this chip at its (BUSY_LIMIT + 1)-th timeout since
  its last free at which flagged BUSYs were the only answers. The exact
  rule, with the number of cycles that a wait needs, is in the lnk_port
  specification (Busy limit).

Lane words
----------

* A word is taken at a rising edge of its rx_clk with ``rx_valid<i>`` high.
  There is no backpressure.
* Words are used only from a locked lane and only while the port runs. A lane
  locks after two markers exactly AM_INTERVAL valid words apart and loses
  lock when two expected markers in a row are missing.
* Words are dropped while the lane's domain or the core is in reset.
* After the four lanes show locked in STATUS, the first flits can be dropped
  for up to three marker intervals while the deskew finds its first common
  marker. Traffic counts on the link only after that.
* Below AM_INTERVAL 21 the marker arrivals can leave two legal groupings of
  the lanes. The deskew then assembles every flit under both, and a flit that
  fails its CRC under one grouping and passes under the other is taken as it
  passes; it is not counted in RX_CRC_ERRORS. On a link without errors no
  flit is lost to the choice, whatever the flits carry, idle flits of
  constant content included. Two flits in a row that pass under one grouping
  only settle the alignment; two corrupted words on the lanes that differ
  within one marker interval, before that, can settle the wrong one.

APB
---

* APB3 protocol, 32-bit data, byte addresses of 32-bit words. A transfer
  starts on ``apb_psel`` in its setup phase.
* An access takes 5 apb_clk cycles (3 wait states), because the registers are
  reached through a toggle handshake. On the core side it takes 5 core cycles
  from the request toggle to the acknowledge.
* ``apb_pslverr`` is set for an unmapped or misaligned address and for a
  write to ID, STATUS, FAILED_LO or FAILED_HI, in release 1.1 to
  BUSY_FAILED_LO or BUSY_FAILED_HI, and in release 2.0 to QUEUE_LEVEL. Such
  an access changes nothing and reads 0. In release 1.0 the addresses 0x034,
  0x048, 0x04C and 0x140 are unmapped, and in releases 1.0 and 1.1 the
  addresses 0x038, 0x03C and 0x144.
* While the APB side sees the core in reset, every access completes in 2
  apb_clk cycles with ``apb_pslverr``.
* A read of PATH_CLEAR or RESYNC returns 0 without an error. Reserved bits
  read 0.

Enable and sessions
===================

CTRL.enable is cleared by a core reset, and the port runs only while it is set
and the dedup clear walk has finished. STATUS[8] shows CTRL.enable as written
and STATUS[9] the walk, so the port runs while STATUS[8] is set and STATUS[9]
is clear.
While the port does not run, ``fab_in_ready`` and ``phy_tx_valid`` are low,
received flits are ignored (not delivered, acked or counted) and the receive
buffer still drains. In release 2.0 the injection queue keeps its packets.

``fab_in_ready`` and ``phy_tx_valid`` are gated by enable, so clearing it
stops both ports at once, also inside a packet, and a packet being received is
dropped. Software should clear enable only while no packet is in progress.

Software writes CHIP_ID, then CTRL with the session and enable together. The
session is the previous one plus one, modulo 8, after every core reset. The
session field takes the written value only when enable was 0 before the
write, so it cannot change while the port runs.

Registers
=========

Every register, ID included, is reached in core_clk, so none answers while
the core is in reset. Reset values are those after a core reset. Unlisted bits
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 13 53

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C4E4B01
     - [31:0] block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] enable, [6:4] session (a write is ignored while enable is 1)
   * - 0x008
     - CHIP_ID
     - RW
     - 0x00000000
     - [5:0] own chip ID, the src of every sent flit
   * - 0x00C
     - TIMEOUT
     - RW
     - 0x00000400
     - [15:0] ticks from send to timeout, 1 to 0x7FFF
   * - 0x010
     - PRESCALE
     - RW
     - 0x0000000F
     - [15:0] a tick every PRESCALE + 1 core cycles
   * - 0x014
     - RETRY_LIMIT
     - RW
     - 0x00000004
     - [3:0] resends after the last progress, 0 to 15. Timeout RETRY_LIMIT + 1
       after the last progress fails the destination. [11:8] BUSY_LIMIT in
       release 1.1, 0 to 15: qualifying timeouts counted before a busy
       failure, 0 turns the busy limit off (read 0 and ignored in release
       1.0)
   * - 0x018
     - AM_INTERVAL
     - RW
     - 0x00001000
     - [15:0] valid words from one marker to the next, the marker included.
       A value below 16 is stored as 16. Written only while enable is 0
   * - 0x01C
     - ACK_CFG
     - RW
     - 0x00100004
     - [3:0] count, packets per ack (0 acts as 1), [31:16] age in ticks
   * - 0x020
     - PATH_INIT_LO
     - RW
     - 0x00000000
     - [31:0] initial path of destinations 0 to 31
   * - 0x024
     - PATH_INIT_HI
     - RW
     - 0x00000000
     - [31:0] initial path of destinations 32 to 63
   * - 0x028
     - PATH_CLEAR
     - WO
     -
     - [5:0] destination whose two path-failed marks are cleared
   * - 0x02C
     - RESYNC
     - WO
     -
     - [5:0] destination to resynchronize
   * - 0x030
     - STATUS
     - RO
     - 0x00000200
     - [3:0] lane locked, [8] CTRL.enable, [9] clear walk busy
   * - 0x034
     - STALL_TIME
     - RW
     - 0x00000000
     - release 1.1: [15:0] ticks that the delivery port waits before its
       BUSYs carry the stall flag, not counting ticks after a cycle in which
       injection held a flit back. 0 turns the flag off
   * - 0x038
     - QUEUE_CAP
     - RW
     - 0x00000020
     - release 2.0: [8:0] chunks that a destination may hold in the
       injection queue before its next packet waits, 0 for no cap. A value
       of 128 or more allows the whole queue
   * - 0x03C
     - QUEUE_LEVEL
     - RO
     - 0x00000000
     - release 2.0: [8:0] chunks of the injection queue in use, [24:16] the
       most chunks in use since the core reset, one cycle behind the level
   * - 0x040
     - FAILED_LO
     - RO
     - 0x00000000
     - [31:0] failed flags of destinations 0 to 31
   * - 0x044
     - FAILED_HI
     - RO
     - 0x00000000
     - [31:0] failed flags of destinations 32 to 63
   * - 0x048
     - BUSY_FAILED_LO
     - RO
     - 0x00000000
     - release 1.1: [31:0] busy failure flags of destinations 0 to 31
   * - 0x04C
     - BUSY_FAILED_HI
     - RO
     - 0x00000000
     - release 1.1: [31:0] busy failure flags of destinations 32 to 63
   * - 0x100 to 0x13C
     - counters
     - RW
     - 0x00000000
     - [31:0] event counts, listed below (to 0x140 in release 1.1 and to
       0x144 in release 2.0)

A register write takes effect in the core cycle in which it lands. Every
destination's path follows PATH_INIT while enable is 0, and a destination
loads it again at a resync. TIMEOUT applies to deadlines armed after the
write. At DESTS of 32, FAILED_HI and BUSY_FAILED_HI read 0 and PATH_INIT_HI is
unused. PATH_CLEAR and RESYNC for a destination at or above DESTS are ignored.
In release 2.0 all three registers are live. FAILED_HI and BUSY_FAILED_HI
show destinations 32 to 63, and PATH_INIT_HI sets their initial path.
Software takes each flag pair as one 64-bit value, the LO half for
destinations 0 to 31 and the HI half for 32 to 63. The two halves are
separate accesses, each sampled in its own core cycle, so a flag that
changes between them shows in one read only.

In release 1.1 a RESYNC also clears the destination's BUSY_FAILED flag and
busy count. A BUSY_FAILED flag is set together with FAILED when the busy
limit fails the destination. It stays set after FAILED has cleared at a
matching SYNC_ACCEPT, until a RESYNC of the destination or a core reset.

In release 2.0 a write of QUEUE_CAP applies to every head admitted from the
cycle in which it lands and takes no packet out of the queue. A destination
that holds more chunks than the new value keeps them, and its next packet
waits until it holds fewer. QUEUE_LEVEL counts a chunk from the admission of
its packet's head until the egress has read the chunk's last flit, whether
the packet was sent or dropped. Its high-water field takes the level of the
cycle before, so a read in the cycle in which the level reaches a new
maximum can show a high-water mark one below it. It clears only at a core
reset.

Counters
--------

Every counter is 32 bits and wraps. A write sets it. An event in the same core
cycle as the write is added to the written value. Events are registered, so a
counter shows an event 2 core cycles after it happens. A read returns the
value held at one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 9 22 69

   * - address
     - name
     - counts
   * - 0x100
     - TX_PACKETS
     - heads of new packets taken by the PHY port
   * - 0x104
     - TX_FLITS
     - every flit taken by the PHY port (new, resent, control flits and
       offers)
   * - 0x108
     - TX_RESENT_FLITS
     - resent data flits taken by the PHY port (offers not counted)
   * - 0x10C
     - TX_TIMEOUTS
     - timeout picks, including one that fails the destination (not offer
       picks, and not picks that only disarm)
   * - 0x110
     - TX_PATH_FAILS
     - timeout picks without progress, which declare the current path failed
   * - 0x114
     - TX_DEST_FAILS
     - destinations marked failed at the retry limit, and in release 1.1
       also at the busy limit
   * - 0x118
     - TX_DISCARDED_FLITS
     - flits discarded from a window at a failure or a resync (up to one
       window in one event, 64 flits at DESTS of 32 and 32 at 64)
   * - 0x11C
     - TX_DROPPED_PACKETS
     - packets accepted from the fabric and dropped (failed destination, chip
       at or above DESTS, bad length), and in release 2.0 also those dropped
       from the injection queue (TX_QUEUE_FREED)
   * - 0x120
     - RX_PACKETS
     - packets committed to the receive buffer
   * - 0x124
     - RX_CRC_ERRORS
     - received flits with a bad CRC
   * - 0x128
     - RX_DUPLICATES
     - packets dropped as duplicates
   * - 0x12C
     - RX_FAR_AHEAD
     - packets dropped as 256 to 2047 ahead of the base
   * - 0x130
     - RX_BUSY_DROPS
     - packets dropped for a full receive buffer
   * - 0x134
     - RX_SESSION_DROPS
     - heads dropped for an unknown source or a session mismatch, offers
       with an older session, and heads and control flits from chips at or
       above DESTS (no reply)
   * - 0x138
     - ACKS_SENT
     - ACK, BUSY, SYNC_REQ and SYNC_ACCEPT flits handed by the receive side
       to the arbiter
   * - 0x13C
     - CTL_RECEIVED
     - control flits with a good CRC and dst equal to CHIP_ID, of any type
       and from any chip
   * - 0x140
     - TX_BUSY_FAILS
     - release 1.1: destinations marked failed at the busy limit, also where
       the retry limit is reached at the same pick
   * - 0x144
     - TX_QUEUE_FREED
     - release 2.0: packets that entered the injection queue and were dropped
       without being sent, because their destination had failed before their
       head issued. Each also counts in TX_DROPPED_PACKETS. A packet dropped
       before it entered the queue is not counted here

Received flits ignored while the port does not run are not counted.

Where requests meet
===================

Destination table ports
-----------------------

Injection, release and the timer scan can update one destination in the same
cycle. Each field has an owner port and all three updates land. Where a second
port also touches a field, the rules of the specification (Destination table
update) decide. A set of a flag wins over a clear, an arm of the deadline wins
over a disarm, the timer's offer sequence wins over injection's, and a reload
from PATH_INIT or a PATH_CLEAR wins over the timer's path update. Every port
reads the result in the next cycle, so on consecutive cycles the second
request always sees the first.

* Injection with release in one cycle. Room is counted from the head before
  the release, so the freed room is used in a later cycle.
* Injection with a timeout pick in one cycle. The packet admitted in that cycle
  is not part of the resend. It goes out as a new packet.
* Release with a timeout pick in one cycle. The path decision uses the
  progress flag as it was before the ack, so the path may change. The ack's
  progress flag wins, so the next timeout counts retries from 0. Packets it
  frees are not resent. An ack applied after the deadline's compare (cycle 0
  of the timeout path in the lnk_port specification) but before the table
  update of the pick does not cancel the pick. The pick then goes with the
  ack's progress, on the same path with retries from 0, and the packets that
  the ack freed are not resent.
* A SYNC_ACCEPT matches an unsynced destination when its sequence equals
  both the latest offer's start (offer_seq) and the head sequence. The entry
  compares with its own fields, so a free or a discard applied by release in
  an earlier cycle is seen.
* A SYNC_ACCEPT with a timeout pick in one cycle. The accept is taken if it
  matches the offer sequence held before the pick, and the offer of the pick
  is still sent. The far end accepts it again without a change. If the pick
  reaches the retry limit, the failed flag stays set (a set wins) and the
  destination is failed and synced until a resync or a SYNC_REQ.
* At the retry limit offer_seq is set to next_seq in the same cycle, so an
  accept that release applies after the give-up, but before the discard has
  moved the head, does not match.
* A SYNC_REQ while the destination is unsynced (an offer pending) is ignored.
* Any other SYNC_ACCEPT of the sender's session is mismatched and makes the
  destination unsynced with an offer due. For a synced destination only a
  sequence other than offer_seq counts. Only the first one in an unsynced
  spell does so, and a failed synced destination ignores it. Together with a
  timeout pick in one cycle it is compared with the offer sequence held
  before the pick.

Busy limit and retry decision
-----------------------------

These hold in release 1.1 on one destination.

* A pick and an answer in one cycle. The pick decides with the busy flags
  and count as they were before the answer. A free, or a BUSY that frees
  nothing, applied in the cycle of the pick counts for the next pick, and a
  free's clear of the count wins over the pick's increment.
* A pick and a RESYNC in one cycle. The count clears. If the pick fails the
  destination by the busy limit, FAILED and BUSY_FAILED are set, since a set
  wins, and TX_DEST_FAILS and TX_BUSY_FAILS count it. The resync's offer then
  goes out, and its matching accept clears FAILED. BUSY_FAILED stays until
  the next RESYNC.
* A write of RETRY_LIMIT or BUSY_LIMIT and a pick. Cycles are those of the
  timeout path in the lnk_port specification, where cycle 2 is the cycle in
  which the table applies the pick. The pick uses BUSY_LIMIT as the register
  holds it in cycle 1 and RETRY_LIMIT as it holds it in cycle 2, for the
  destination's update and for lnk_resend's decision alike. A write that
  reaches the register later applies from the next pick.
* In release 1.0 a write of RETRY_LIMIT that changes the limit between cycles
  2 and 3 of a pick can split the decision. When the write lowers the limit
  to the retry count, the destination stays wedged with FAILED clear, and
  ``fab_in_ready`` stays low for every destination (design review E2).
* A write of a BUSY_LIMIT other than 0 at or below a destination's current
  count. The destination fails at its next qualifying pick whose cycle 1 sees
  the new value. The count runs while BUSY_LIMIT is 0 too, up to 15.
* A write of STALL_TIME during a wait. The compare uses the new value from
  the cycle in which the register holds it, so a value at or below the ticks
  already counted sets the flag at the end of that cycle. Writing 0 sets no
  new flag and leaves one that is already set until the wait ends.
* A flagged BUSY that arrives after the window is empty, for example late
  after a failure, frees nothing. It sets busy_stalled and re-arms the
  deadline as every BUSY does, and the pick that follows finds the window
  empty. For a synced destination that pick only disarms the deadline, but
  it qualifies unless another answer came since the previous pick. It then
  increments the busy count, or, if the count had reached a BUSY_LIMIT other
  than 0 in cycle 1, clears the count and sets BUSY_FAILED, with no failure
  and no count in TX_DEST_FAILS or TX_BUSY_FAILS (lnk_port specification,
  Busy limit).

Release and injection against a resend
--------------------------------------

While a resend is active, injection's room counts from whichever of the head
and the resend pointer is further behind the tail, so injection never reuses
a slot that the resend may still read. Otherwise it counts from the head.
The resend reads the slots from the head to the tail of the pick. Each packet
read back is checked against the current head sequence, and a packet that
release has freed is not sent. A packet already being resent is
sent to its end. New packets admitted during the resend go out as new
packets.

Injection queue
---------------

These hold in release 2.0.

* A read and a write in one bank of the queue in one cycle. The read goes
  first, and the write waits in the write stage. No flit is lost, and
  ``fab_in_ready`` is low while two writes wait.
* Two picks of one destination. The second is made only after the first has
  moved the destination's head on, at least 5 cycles after it, and it counts
  the first one's length as reserved, so picks made before any of them
  issues never overrun the window.
* A pick and an ack release on one destination in one cycle. The pick uses
  the fit flag formed before the release, so the freed room serves a later
  pick.
* A failure of a destination with a packet picked and not yet issued. The
  packet is dropped at its issue, takes no sequence and no slots, and counts
  in TX_DROPPED_PACKETS and TX_QUEUE_FREED. Packets still queued for the
  destination are dropped in the same way, in order.
* A packet that arrives for a destination whose queued packets are being
  dropped, or that has failed, is dropped when it is taken and counts in
  TX_DROPPED_PACKETS only. A head that reaches the queue in the cycle of the
  failure is taken into the queue and dropped at issue, and counts in both.
* A packet whose last flit is written while its destination's head packet
  is being picked joins the end of the destination's list, and the order
  per destination is kept.
* A RESYNC with packets queued. They stay, in order, and leave behind the
  offer.
* Packets for different destinations leave in the order of the picks, which
  is free.

Window banks
------------

A new flit is written to its bank as it is sent, and a write cannot wait. A
resend read or a release read of the metadata that meets a write in its bank
is refused for that cycle and retried. A resent packet starts on the PHY port
only when it can stream to its end.

Received control flits
----------------------

Release keeps the latest ACK of each destination until it applies it. A
newer ACK replaces the one held and an older one is ignored, so no ACK is
dropped. The other control flits wait in a queue of 8 entries, which release
serves before the held ACKs. The control flits of one destination still take
effect in the order in which they arrive, ACKs included:

* An ACK held for the destination when a BUSY, SYNC_REQ or SYNC_ACCEPT is
  queued is applied just before that flit. An ACK received in the cycle
  before the flit counts as held.
* An ACK that arrives after the flit is applied after it.

Between destinations the order is free. A flit that finds the queue full is
dropped, and its sender's repeat takes its place. Control flits of another
session or of an unknown type, and those from a chip at or above DESTS, are
dropped.

Two packets from one source in dedup
------------------------------------

The second packet's check sees the first one's commit, so the outcome is that
of handling them one at a time. The same sequence twice gives one commit and
one duplicate (dropped, acked at once). Sequences ``n`` and ``n + 1`` give two
commits. A first packet that is dropped leaves the state unchanged for the
second. A head right behind a SYNC_OFFER from the same source sees the state
after the offer.

A SYNC_OFFER against the stored state of its source:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - offer
     - outcome
   * - source not valid, or session newer (difference 1 to 3)
     - re-base to the offer's session and start, bitmap cleared, SYNC_ACCEPT
   * - stored session, start 1 to 255 ahead of the base
     - slide: the base becomes the start, the bitmap shifts by the distance
       and keeps its bits above the start, then the base advances over the
       leading set bits, SYNC_ACCEPT
   * - stored session, start 256 to 2047 ahead of the base
     - base from the start, bitmap cleared, SYNC_ACCEPT
   * - stored session, start at or behind the base
     - no change, SYNC_ACCEPT
   * - session older (difference 4 to 7)
     - dropped, counted in RX_SESSION_DROPS, no reply

The SYNC_ACCEPT carries the offer's start sequence and session. A packet
delivered before a slide and above the new base is a duplicate after it. In the
rare case that a bitmap read is lost to waiting writes, an offer is dropped
without a reply and a head drops its packet (lnk_port specification, Receive
pipeline).

Receive buffer bank
-------------------

A read and a write in one bank in the same cycle. The read goes first and the
write waits in the 2-entry write queue. A read yields only when both queued
writes wait for its bank. No flit is lost, and delivery never offers a flit
before it has been written.

APB against the core
--------------------

* An APB write and a counter event in one core cycle give the written value
  plus the event.
* A write to CTRL while enable is 1 leaves the session unchanged.
* An access that starts while the APB side sees the core in reset completes in
  2 apb_clk cycles with ``apb_pslverr`` and no effect. The APB side sees the
  reset within 3 apb_clk cycles after ``core_rst_n`` falls, and until 2 core
  cycles plus 3 apb_clk cycles after it rises. In those two windows an access
  may complete either way. An access that was waiting for the core when the
  reset came completes with ``apb_pslverr``.
* A write that completes before the core reset is undone by it.

Resets at the ports
-------------------

* ``core_rst_n`` low. ``fab_in_ready``, ``fab_out_valid`` and
  ``phy_tx_valid`` fall at once. After release they stay low until software
  enables the port and the clear walk has finished, apart from
  ``fab_out_valid``, which stays low because the receive buffer is empty. In
  release 1.1 the reset also clears the stall count and flag, every busy
  count and flag and BUSY_FAILED, and STALL_TIME and BUSY_LIMIT read 0 after
  it. In release 2.0 it empties the injection queue, whose packets are lost,
  ``fab_in_ready`` rises only after the queue's set-up, which ends before
  the clear walk, QUEUE_CAP reads 32 (0x20) and QUEUE_LEVEL 0.
* ``rx_rst_n<i>`` low. The link is down and received words are dropped until
  every lane locks again. Packets already committed are still delivered.
* ``apb_rst_n`` low. ``apb_pready`` falls at once. An access in progress is
  never completed to the master. It takes effect only if its request had
  already crossed to the core, and it is never repeated. The first access
  after the APB domain leaves reset (second rising edge of apb_clk after the
  input rises) completes normally.
* The minimum length of each reset is 30 ns for ``core_rst_n`` and
  ``apb_rst_n`` and 3.01 ns for ``rx_rst_n<i>``, with every clock running. The
  specification derives them (Clocks, resets and crossings).
