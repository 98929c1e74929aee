==============
Design review
==============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it (ordinary
operation, limits and errors, budgets), and each finding below has its failing
case, the fix now in the specification and what covers it. A second review of
the revised plan followed, below the first.

In the last column a bench run is named by its test (``+test=NAME``) and a
model check by its name in ``make model``. Every run named here passes on the
frozen RTL.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - high
     - Acks carried no path bit. With path 0 broken both ways, A resends to B
       on path 1, but B still acks on path 0, the acks are lost and A toggles
       paths until the retry limit fails a working destination.
     - Acks carry a path bit, and a receiver acks on the path of the latest
       packet from that source.
     - protocol_faults (path 0 cut in either direction), run paths (path 0
       dead both ways, and the return direction only).
   * - R2
     - high
     - The resend pointer was set to the head at the pick. Release then moved
       the head past it, injection reused the freed slots, and the resend
       framed old metadata over new data, so the far end accepted a wrong
       packet.
     - While a resend is active, room counts from the resend pointer, which
       follows each packet read back, and a packet that release has freed
       meanwhile is not resent. (Refined in R14.)
     - pipeline_send, pipeline_admit, run window (12 resends of a full
       window with the delayed ack 0 to 33 cycles into the resend).
   * - R3
     - high
     - In the receive buffer's two single-port banks a backlog of 7 flits
       after a short delivery stall never drained at 20 writes in 27 cycles,
       because reads and writes met in one bank at every other gap.
     - Reads have priority, and a write that meets a read waits in a
       2-entry write queue. A read yields when both queued writes wait for
       its bank.
     - Run stall (delivery stalls of 1 to 50 cycles at line rate, the
       backlog drains with no drop).
   * - R4
     - high
     - After a core reset of one port its sequences restarted at 0, every peer
       took them as duplicates and the port took the peers' packets as too far
       ahead, so all 64 peers ended failed. The dedup macro was not cleared.
     - Sync after reset with a receiver re-base and a request for sync from
       an unknown source, and a clear walk of the bitmaps (DESTS entries) after every
       core reset. (Refined into sessions in R15.)
     - protocol_resets, run session (core reset in mid-traffic, sequences
       from 0 behind an offer), run reset_each (core reset alone in
       mid-traffic, an access right after it).
   * - R5
     - high
     - A destination at its retry limit either kept its full window, so
       head-of-line blocking stopped injection for every destination, or
       discarded it and could never catch up with the receiver's base.
     - A failed destination's window is discarded and counted, its later
       packets are accepted, dropped and counted, and it recovers by
       resynchronization.
     - protocol_faults, run paths (one destination fails while the others
       flow, and recovers by RESYNC).
   * - R6
     - high
     - A healthy receiver that sends no ack (its last ack lost, or its buffer
       full) looked like a path failure to every sender.
     - Duplicates are acked at once, a full buffer answers with a busy ack
       that re-arms the deadline without a path change, and a path fails only
       on a timeout without ack progress. (Refined in R16.)
     - protocol_faults, run timeout (lost last ack), run stall (3000-cycle
       delivery stall with busy acks), run faults (random loss both ways,
       seeds 9 and 10).
   * - R7
     - high
     - The one-cycle table update through a 64:1 mux, compare and global
       enable fan-out needed about 760 to 820 ps at SS against about 684 ps,
       and SLVT within its 28% share could not close it.
     - Registered, replicated one-hot selects, and each entry compares its
       own fields and forms its own write enable (about 330 ps).
     - pipeline_send, pipeline_admit, run timeout (injection, release and
       timeouts racing on one destination). Timing at SS after placement,
       with the worst table paths in the run record.
   * - R8
     - high
     - The slot metadata column (8 x 42 um, 336 um) was taller than the core.
     - Two columns of four facing a shared channel, about 25 x 168 um.
     - No bench run. The floorplan script and its check in CI, and the
       layout picture.
   * - R9
     - medium
     - Throughput stated in core cycles per flit could not be met, because the
       lanes give 1.351 cycles per word at 740 ps and acks share the PHY
       slots.
     - Throughput is stated at the link in Gb/s (at least 256 each way) and
       counts data, resent and control flits. The fabric's payload rate is
       lower.
     - Run workload, figures tx_gbps and rx_gbps.
   * - R10
     - medium
     - Toggling the path on every timeout sent a destination back to a dead
       path after a single CRC error on the good one, stalling injection twice.
     - A path fails only on a timeout without ack progress, and a failed path
       is used again only when the other fails too or software clears it.
     - protocol_faults, run paths (one CRC error on the alternate path after
       a switch), run timeout (the first timeout after progress keeps the
       path).
   * - R11
     - medium
     - With synchronous resets a ready or valid output could complete one more
       transfer on the edge after the reset was asserted.
     - Handshake outputs are gated directly by the synchronized reset, which
       asserts at once.
     - Run reset_min (core reset in each cycle after a transfer on every
       port, core and APB resets in each cycle of an APB access). Every run
       checks that no port transfers while its domain is in reset.
   * - R12
     - medium
     - A 12-bit base and a 256-bit bitmap did not fit one 256-bit word, and
       the bit pick after the read needed about 890 ps.
     - Bases in flops, the offset registered in the macro's address cycle.
     - Run window (dedup offsets 0 to 4095 from one source). Timing of the
       dedup read path after placement.
   * - R13
     - none
     - An estimate that 380 ps of insertion delay breaks the 370 ps fabric
       output budget.
     - No change. Port budgets count from the mean clock arrival at the
       registers, so insertion cancels. The real limit is that port registers
       lie within 30 ps of their domain's mean, now in the plan.
     - No bench run. The sign-off clock checks and the skew and insertion
       script.

Cases worked without a fault: the 9-of-12-cycle timeout path (the design
takes 10, or 11 when an offer goes first or a new flit left the cycle
before, run timeout, figure timeout_cycles), the 16-word
deskew FIFO at 8 ns of skew (about 11 words needed), sequence and time base
wrap at 32-flit and 64-flit windows, the memories at 32 destinations, macro
area against a 227 x 318 um core (65.7%), pins per edge (at least 0.59 um a
pin), the SRAM read into the channel register (about 320 ps) and CRC-32 over
224 bits in one cycle (about 450 ps).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R14
     - high
     - Room counted from the resend pointer grows as the resend advances, so
       during a resend injection overwrote slots between the head and the
       resend pointer that were still unacked and would be read by the next
       resend.
     - Room counts from whichever of the head and the resend pointer is
       further behind the tail. Without a resend the pointer equals the head.
       The window is written as flits are sent, so a resend never reads a
       reused slot.
     - pipeline_send, pipeline_admit (the variant room_from_resend fails),
       run window (room checked at every head during resends).
   * - R15
     - high
     - Re-basing on every sync-flagged packet lost or duplicated packets after
       a reset, because a resent sync packet re-based the receiver again, and
       acks from before the reset freed new packets that were never received.
     - A 3-bit session set by software after every core reset, explicit
       SYNC_OFFER and SYNC_ACCEPT, an offer with the stored session accepted
       again without change, data heads that never re-base, and senders that
       discard control flits from another session.
     - protocol_resets (the variant rebase_every_offer fails), run session
       (older offers dropped, a repeated offer does not re-base, a head
       before its offer draws SYNC_REQ), run reset_each.
   * - R16
     - high
     - A receiver that stayed busy made the sender count retries on every
       timeout, so a healthy destination reached the retry limit and failed.
     - A busy ack counts as progress, clears the retries and re-arms the
       deadline, without a path change.
     - protocol_faults (busy drops), run stall (far end busy through several
       timeouts, no path or destination failure).
   * - R17
     - high
     - After a core reset CHIP_ID read 0, and the port sent packets and acks
       under the wrong chip ID before software had written it.
     - CTRL.enable, cleared by a core reset. While it is 0 nothing is sent,
       injection is not ready and received flits are ignored. Software writes
       CHIP_ID and the session first.
     - Run session (nothing taken, sent or counted before enable, CHIP_ID
       written before enable is the src of every flit).
   * - R18
     - high
     - After a core reset in the middle of an injected packet, the port took
       the packet's remaining body flits as a new head.
     - The fabric marks head and body in the flit's kind bits, and after a
       core reset and whenever the port starts to run, injection discards
       flits until the first head.
     - Run session (packet cut by a core reset after 3 of 6 flits, bad
       lengths).
   * - R19
     - high
     - A failed destination could leave that state only by resynchronization,
       but nothing could start one, so it stayed failed until the next core
       reset.
     - The RESYNC register sends an offer at once, even with an empty window.
       The failed flag clears on the matching accept. An offer of the stored
       session ahead of the receiver's base re-bases it, because the failure
       discarded sequences that it never got.
     - protocol_faults (failure and resync, the variant resync_keeps_base
       fails), run paths (RESYNC after the far chip restarted, and after an
       outage in which the far chip kept its base).
