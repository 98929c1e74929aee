==============
Design review
==============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it (ordinary
operation, limits and errors, budgets), and each finding below has its failing
case, the fix now in the specification and what covers it. A second review of
the revised plan followed, below the first, a third of the revised protocol
alone, below the second, a fourth of the plan for release 1.1, a fifth of
the plan for release 2.0, and a sixth of the injection queue with which
release 2.0 was reopened, last.

In the column of what covers a case, a bench run is named by its test
(``+test=NAME``) and a model check by its name in ``make model`` or ``make
model-negative``. Every run named in the first three sections passes on the
release 1.0 RTL. The section of release 1.1 says what has run, and the two
of release 2.0 give the status of each case.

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
     - While a resend is active, room counts from whichever of the head and
       the resend pointer is further behind the tail, and otherwise from the
       head (R24). The window is written as flits are sent, so a resend never
       reads a reused slot.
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

Review of the revised protocol
==============================

This review read the protocol of the specification against the requirements
and worked each case on the RTL with a directed bench check. In the last
column, the reference model's self-test is ``python3 model/lnk_ref.py
--selftest``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R20
     - high
     - RETRY_LIMIT = 15 is legal. With chip 7 dead, timeouts 1 to 15 took the
       retry count to 15. From timeout 16 on, the saturated count was never
       above the limit, so the port resent the window for ever. Chip 7 never
       failed, and its full window held ``fab_in_ready`` low for every
       destination.
     - The destination fails when the count before the increment has reached
       RETRY_LIMIT, in the destination table and the resend unit. Every limit
       from 0 to 15 gives RETRY_LIMIT resends and fails at the next timeout,
       as 0 to 14 did before.
     - Run timeout (a dead destination at limits 0, 4 and 15 fails at timeout
       1, 5 and 16 after 0, 4 and 15 resends), the reference model's
       self-test. The message model's count stops at the limit and has the
       same rule.
   * - R21
     - medium
     - Chip B's fabric held ``fab_out_ready`` low for good. Every packet from
       A drew BUSY, which counts as progress, so A resent its full window to B
       at every timeout and never failed B. A's next packet for B never got
       room, so ``fab_in_ready`` stayed low for every destination, and every
       chip with a packet for B stopped.
     - None in the RTL. The backpressure is intended, as on a lossless link
       with credits. The specification now says what each side sees and that
       B's software clears CTRL.enable on its port. The senders then fail B
       after RETRY_LIMIT + 1 timeouts without BUSY and go on.
     - Run stall (far end busy behind a full window: timeouts and resends
       without a failure, ``fab_in_ready`` low and a packet for another chip
       held, then the far port answers nothing and the destination fails
       after RETRY_LIMIT + 1 timeouts and the other chip's packets are
       delivered), the reference model's self-test.
   * - R22
     - medium
     - With the reset ACK_CFG, B committed and delivered A's packets 40 to 42
       with no ack due yet, and then took a core reset. A's head stayed at 40.
       Its next head drew SYNC_REQ, B re-based at 40, and the resend of 40 to
       42 was delivered again.
     - None. No receiver state survives the reset. The specification and the
       interface state the duplicates as a known limit, in the reset table and
       beside the exactly-once rule.
     - Run reset_each (three packets delivered without an ack, core reset,
       exactly those three delivered again). In both reset runs a packet may
       be delivered once more only after a core reset that found it delivered
       and not acked, and any other duplicate fails. The reference model's
       self-test.
   * - R23
     - low
     - The specification claimed sequence, slots and metadata when the PHY
       port took the head. Destination 5 with next sequence 100 and tail at
       slot 10 got two 2-flit packets back to back. With the claim at the PHY
       handshake in cycle 3, the second head in stage A in cycle 2 would have
       read sequence 100 and slot 10 again. The RTL claims at the issue into
       stage A, so only the text, and a bench written from it, were wrong.
     - The specification and the interface claim sequence and slots when the
       head issues into stage A, and keep only the deadline arm at the PHY
       handshake.
     - Run window, checked at the ports: three packets back to back with the
       PHY ready carry consecutive sequences without a gap, two packets queued
       while the PHY is not ready leave with consecutive sequences, and the
       resend of all five brings each one's own data to the far chip.
   * - R24
     - low
     - The specification said the resend pointer equals the head outside a
       resend, but only the timer writes it. Destination 3 timed out with head
       0 and tail 20, and its resend ended with the pointer at 20. With the
       tail at 84 and the head at 80, room counted from the older of the two
       would be 0, no deadline would be armed, and the destination would
       block injection for good.
     - None in the RTL. The RTL and the pipeline model count from the resend
       pointer only while a resend is active. The specification, the
       interface and R14 now say so.
     - Run window (a resend, then three windows of traffic to the same
       destination with acks flowing, no timeout, then packets to another
       destination), pipeline_send, pipeline_admit.

Review of the busy-limit ECO
============================

The plan for release 1.1, the busy limit and the single retry decision as a
functional ECO on the routed layout of release 1.0, was read against the
requirements, the released specification and register map, and the RTL of
the destination table and the resend unit. Each of the five cases changed the
plan.

The release 1.1 model checks named below pass, and the variants named pass
only as failures (``make model``, ``make model-negative``). The three-chip
model holds the stall count while the chip's injection waits, as the port
does (lnk_port specification, Protocol models). The bench runs are those of the patched RTL, and
``+test=limit_write`` runs on the release 1.0 RTL as well, where it must fail
(record 17). The ECO layout's reports are in record 18 and its sign-off in
record 19.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - E1
     - high
     - A healthy but oversubscribed receiver. 2-flit packets from eight
       senders take each flit of space as it frees, so a 9-flit packet from
       A draws BUSY at every resend and frees nothing. A count of such
       timeouts fails the receiver at pick BUSY_LIMIT + 1 although its
       consumer keeps delivering. The same befalls a chip whose consumer
       waits on its own injection, held behind a packet for a stalled chip.
     - The receiver flags a BUSY only after its delivery port has waited
       for STALL_TIME ticks, and only flagged BUSYs are counted. A tick
       after a cycle in which the injection port held a flit back is not
       counted, and the count holds over it. The plan's setting rule,
       STALL_TIME above the time to fail a destination behind which the
       chip waits, was dropped, because no single value meets it on every
       chip. The injection term removes the race instead, since the chained
       chip's count holds while its injection waits, and STALL_TIME need
       only exceed a healthy consumer's longest pause. The count holds
       rather than restarts, so that backpressure at the injection port
       cannot hide a consumer that has stopped.
     - eco_pod (only a chip whose consumer stalled is failed, the chained
       chip resumes, traffic to the other chips is delivered),
       eco_protocol_faults and eco_protocol_resets (a receiver that keeps
       taking is never failed), with the variants eco_pod_plan_rule,
       eco_pod_count_every_busy and eco_count_every_busy. Run
       ``+test=busy_limit+busy_stall+limit_write +seed=13``: in its
       busy_stall test an oversubscribed receiver (2- and 9-flit packets
       from sixteen senders, no BUSY flagged), a far receiver that refuses
       9-flit packets with plain BUSYs (never failed), the chained stall
       (only the stalled chip fails), a delivery stall shorter than
       STALL_TIME and STALL_TIME 0 (no flag); in its busy_limit test failure
       at the (BUSY_LIMIT + 1)-th qualifying pick for limits 1, 4 and 15 and
       for all 32 destinations at once, and two stalls one counted timeout
       short of the limit (no failure, the count cleared by the next free).
       The twelve runs of the release 1.0 bench pass on the patched RTL at
       the reset values (``make bench_1_0_on_busy_limit``).
   * - E2
     - high (fault of release 1.0)
     - The entry decides give-up in cycle 2 and lnk_resend again in cycle 3,
       each against RETRY_LIMIT as it stands. With retries 3 and the limit
       written from 4 to 3 at the end of cycle 2, the entry arms a resend and
       lnk_resend discards the window. The entry stays resending with room
       from a stale pointer, nothing is admitted for it again, and
       ``fab_in_ready`` stays low for every destination, while FAILED shows
       nothing.
     - One decision from one sample of each limit. BUSY_LIMIT is compared
       with the count in the cycle before the pick, RETRY_LIMIT is taken in
       the entry's cycle 2 and registered with the timer port's read
       together with the entry's busy give-up, and lnk_resend decides in
       cycle 3 from these samples. It no longer reads RETRY_LIMIT.
     - The limit_write test (a write of RETRY_LIMIT, and of BUSY_LIMIT,
       landing in each cycle of a pick) in run
       ``+test=busy_limit+busy_stall+limit_write +seed=13`` on the patched
       RTL, and ``+test=limit_write +seed=15`` alone on the release 1.0 RTL,
       where it must fail (record 17). The message models do not cover the
       pipeline cycles.
   * - E3
     - high
     - Copying the changed registers' whole fan-in cones into the routed
       database. The give-up decision drives about 44 flops per entry, whose
       cones reach back through release's compare and pointer adder. They
       would arrive unrepaired, duplicate logic that release 1.0 keeps, and
       double the load on paths that closed at +7 ps.
     - The database is patched at cut points: new flops, their logic and new
       decision gates, with the loads of the old decision nets moved onto
       the new ones. The resynthesized netlist is only the reference of the
       equivalence check.
     - Run record 18 (busy-limit ECO): cells added, removed and resized, nets
       rerouted, and the worst paths through the patch. The sign-off
       record 19, with the equivalence of the patched layout and the
       patched RTL.
   * - E4
     - high
     - New flops connected by net name land on the clock root at about 0 ps
       of insertion, against 266 to 325 ps at the existing sinks, and on no
       scan chain. Setup loses about 300 ps on paths from the table, skew
       misses 60 ps by over 200 ps, and the chain check still passes because
       it counts only scan flops.
     - The ECO swaps the new flops for scan flops, stitches them into a
       core_clk chain of their region, connects their clocks to the nearest
       leaf buffers, and measures skew and insertion before routing.
     - The clock report and the scan shift simulation on the ECO layout, the
       added flops listed under the frozen clock tree's exceptions, run
       record 18 and the sign-off record 19.
   * - E5
     - medium
     - After a busy failure FAILED and TX_DEST_FAILS read as for a dead chip,
       so software resyncs. The stalled chip's dedup answers the offer, the
       window refills in under 100 cycles, and injection to every
       destination blocks again for BUSY_LIMIT + 1 timeouts.
     - BUSY_FAILED flags (set by the busy limit, cleared by RESYNC) in two
       new read-only registers, and the counter TX_BUSY_FAILS. A resync while
       the consumer is still stalled stays a known limit of the
       specification.
     - eco_pod (one resync of the failed chip, stalled or resumed, after
       which every packet still ends delivered or dropped),
       eco_protocol_faults and eco_protocol_resets (failure and resync with
       a stopped consumer). The busy_limit test in run
       ``+test=busy_limit+busy_stall+limit_write +seed=13`` (busy failure,
       flags and counters read, resync with the consumer still stalled and
       after it resumes), and the reset runs ``+test=reset_each +seed=7
       +busy=1`` and ``+test=reset_min +seed=8 +busy=1`` (the stall flag,
       busy failure, BUSY_FAILED, STALL_TIME and BUSY_LIMIT after a core
       reset, and an access to the new registers in the first cycle after
       each reset).

Review of the 64-destination derivative
=======================================

The plan for release 2.0 (lnk_port_pod64, the function of release 1.1 at
DESTS = 64 on a new outline with spare cells) was read against the
requirements, the released specification, the run records, the bench of
release 1.1 and the locked limits. Each of the five cases changed the plan,
D4 in another way than the reviewer proposed.

A case is open until the test or run that covers it has passed on release
2.0, and is then marked fixed with the record of that run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 26 26 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - D1
     - high
     - The bench of release 1.1 reads only FAILED_LO and BUSY_FAILED_LO, into
       32-bit values. With 64 chips, ``pick_dest(1)`` is 32 or above for
       about half the seeds, so a correct failure of that destination reads
       as 0 and the run reports the split decision of release 1.0 on correct
       RTL. In the reset runs ``32'd1 << busy_chip`` is 0 for chips 32 to 63,
       so the check passes without looking, and BUSY_FAILED_HI is never read
       with a flag set.
     - Every read of a flag pair (FAILED, BUSY_FAILED) takes both halves as
       one 64-bit value. The directed runs choose their chips so that both
       halves see a failure, a busy failure and a path set through
       PATH_INIT_HI. The runs about untracked chips apply only below 64 and
       print at 64 that they are skipped, with the reason.
     - The bench at DESTS = 64, reading both halves in every run. The
       directed failure, busy and path runs with chips in both halves.
       Mutants over FAILED_HI, BUSY_FAILED_HI and PATH_INIT_HI.
     - fixed, record 23
   * - D2
     - high
     - Injection admits whole packets of up to 9 flits, so a 32-flit window
       stalls once more than 23 of its flits are unacked. With all 64
       destinations at line rate each gets a flit every 64 ns, so 23 flits
       last 1.47 us, and less the ack age (189 ns) and the age scan (67
       cycles) full rate needs a round trip under about 1.23 us (1.54 us at
       32), not the 2.05 us that the specification stated. A pod round trip
       of 1.4 us keeps release 1.0 at 256 Gb/s and stalls release 2.0, and
       the bench's far end, which answers in about 150 ns, cannot show it.
     - The specification derives the bound at both sizes and no longer
       states 2.05 us (Window and round trip). The integration notes ask it
       of the pod for every release (Round trip in the pod).
     - The workload run at DESTS = 64 with the far end's latency at the
       bound, judged by the sign-off command's goals
       bench_round_trip_tx_gbps and bench_round_trip_rx_gbps (at least 256)
       and bench_round_trip_ns (at least 1,232). The run keeps its data,
       FAILED and counter checks, so the bench passes and coverage, mutants
       and the gate-level runs take it in.
     - open: 114.38 Gb/s sent and 256.08 received at 1,233 ns (records 23,
       26). The cause is the wait at the head of the one injection stream
       with random destinations. The requirements fix the order of packets
       to one destination but not across destinations, so release 2.0 is
       reopened with an injection queue that removes the wait (Q1 to Q5
       below). Releases 1.0 and 1.1 keep the same limit above about 430
       ns. With the queue the run gives 256.26 Gb/s sent and 256.08
       received at 1,233.0 ns (record 31). The sign-off command has not yet
       judged the goals on that design
   * - D3
     - high
     - A settings change for the derivative, such as a band height rounded
       one row differently or a spare-cell step that is not gated by the
       configuration, moves cells of release 1.0. Every check still passes.
       The rebuilt check compares the LEF and Liberty within 1%, the frozen
       table of release 1.1 starts from the 1.0 layout of the same run, and
       the record check allows 2%. Views named ``lnk_port_pod64_*`` would
       also match the glob ``lnk_port_*`` of release 1.0.
     - The settings of release 1.0 stay where and as they are, and those of
       the derivative go in a file of their own. Checksums of the released
       1.0 and 1.1 final netlists and DEFs are committed with their
       generator, and ``make signoff`` fails on any difference. The
       derivative's views get names that no glob of release 1.0 or 1.1
       matches.
     - The checksum comparison in ``make signoff``
       (``scripts/release_sums.py``), seen to fail once on a changed
       setting.
     - fixed, record 24
   * - D4
     - high
     - Spare scan flops with tied inputs sit on no chain, so the project's
       floorplan and scan check fails on the derivative, and an unclocked
       spare flop fails the sign-off command's constrained check.
     - The reviewer proposed leaving the spares out. They stay, because
       after tapeout a change in metal alone has no other cells to use.
       Spare flops are clocked from the nearest leaf of their region's tree
       and stitched into the region's chain with D tied, gate inputs are
       tied through tie cells, and what the structure check reports of the
       spares is listed in the configuration with its reason.
     - The floorplan and scan check and the scan shift simulation on the
       derivative's layout with the spares in. The sign-off command's
       constrained and structure checks.
     - fixed, records 22 and 24
   * - D5
     - high (fit), medium (CI)
     - Record 02's 108,510 cells at 64 came before 560 cells of fixes to
       release 1.0, and release 1.1 adds about 3,500 at 64, so the
       derivative lands near 112,600 to 113,000 synthesized cells, above the
       110,000 that the sign-off command fits on one level on this machine.
       The whole sign-off of release 1.0 peaked near 36 GB at 12 jobs, which
       scales to about 48 GB against 48 GiB. CI run in series grows from 24
       to about 45 minutes.
     - The first synthesis is counted by unit, and area spent for nothing is
       recovered without cutting function. An early whole sign-off run shows
       the fit, with its time, peak memory and job count. If no whole run
       completes, the derivative becomes two levels, planned and reviewed
       first. CI may leave out the flows of releases 1.0 and 1.1 when the
       checksums of their inputs equal the released ones, and says so.
       ``make signoff`` always builds all three.
     - The record of the first synthesis, the record of the early whole
       sign-off run and the record of CI's time.
     - fixed, records 21, 24 and 25

Review of the injection queue
=============================

The injection queue plan reopens release 2.0 to take injected packets into a
queue in memories of its own and to send from any destination whose window
has room. It was read against the requirements, the plan, the
specification's egress, table update, round-trip, busy-limit, failure,
resync and enable sections, the interface's injection rules, records 21, 22,
26 and 27, the injection RTL and the table's room compare. Each of the five
cases changed the plan.

The fixes below are those of the specification (Injection queue) as the RTL
builds them. Where the design settled a fix in another way than the plan,
the row says so. A case is fixed when every test or run that covers it has
passed on release 2.0, and the status says which have run and which have
not. The twelve runs of release 2.0 pass at both pool sizes with the queue's
assertions in the RTL, and the four-state reset check passes. The queue's
own named runs (``queue_full``, ``queue_cap``, ``fail_queued``,
``resync_queued``, ``reset_queued``, ``queue_order``, ``single_dest``,
``three_flit``) are in the bench from record 32 on, and ``pair_dest``
(two destinations one bit of the number apart, packets of 2 to 9 flits)
from record 33 on.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 26 26 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - Q1
     - high
     - The queue is in SRAM, so a pick issues two or more cycles after it is
       made, and a fit flag formed from the table's room sees only the picks
       that have already claimed their slots. One destination is eligible,
       with 2-flit packets queued and a pick every other cycle. Pick 16 sees
       30 flits claimed, issues into a full window and overwrites the slots
       of packet 0. The room then reads 62, and the destination goes on
       overwriting unacked flits.
     - Each entry keeps reserve_tail, its tail plus the flits of picked
       packets not yet issued, and the fit flag compares the room less those
       flits with the head length. The plan reserved in the cycle of the
       choice. The design reserves one cycle later and masks the
       destination from the choice, and its flag in the table, until the
       head registers have advanced and the flag is formed again with the
       reservation. The claim returns the reservation in its own cycle,
       drop picks reserve nothing, and the drop bit is registered with the
       flag. The egress still checks inj_room at issue, and assertions
       check that it never waits and that reserve_tail stays within a
       window of the head.
     - The pick model, checks ``queue_pick`` and ``queue_pick_fast``, with
       the variants ``queue_no_reservation``, ``queue_overrun``,
       ``queue_unreserve_at_load``, ``queue_mask_at_pick``,
       ``queue_drop_at_pick``, ``queue_append_in_advance`` and
       ``queue_drop_reserves``. Run ``+test=single_dest`` (one destination
       eligible, 2-flit packets, the reference model checking every resent
       flit).
     - fixed, record 32: the two checks of the pick model pass and its
       seven variants fail; ``single_dest`` passes in the sign-off
       command's bench, with every resent head checked, and the bench sees
       a copy of the RTL without the reservation fail. Record 33:
       ``pair_dest`` passes, and a copy whose mask of one destination
       ends a cycle early (survivor 7 of the sign-off command's draw)
       stops on the RTL's assertions there; nothing at the ports fails
       without them, so the sign-off command's mutant stays a survivor
   * - Q2
     - medium
     - 3-flit packets in and out at one flit a cycle with ``phy_tx_ready``
       high. Packets start on a chunk, so each packet's flits hit the same
       banks as the one before, and two packets in a row met in the even
       bank of the plan's two banks. With reads first the waiting writes
       reached three in cycle 7, while ``fab_in_ready`` could fall only for
       a full queue or a cap. With the receive buffer's rule, in which a
       read yields to two waiting writes, the read of a last flit yields and
       ``phy_tx_valid`` drops inside a packet.
     - Reads strictly first, and a read never yields. A write whose bank is
       read waits in a write stage of two places, and the registered
       ``fab_in_ready`` is also low while two writes wait. The interface
       states this condition. The pool at 512 flits has two banks, as in
       this case, so a write meets a read about twice as often as with
       four. That costs rate with the fabric a little below the PHY's
       (254.16, 255.32 and 253.91 Gb/s on seeds 1 to 3 against 256.26 with
       four banks, record 31), but never a lost write or a gap.
     - Run ``+test=three_flit`` (3-flit packets at full rate both ways, the
       PHY always ready), with an assertion of no gap inside a packet on
       the PHY port and one of no lost write.
     - fixed, record 32: ``three_flit`` passes in the sign-off command's
       bench with two banks, with no gap and no lost write; the bench's
       checks fail on copies of the RTL that drop a write or skip a read
   * - Q3
     - medium
     - A 9-flit packet is in the egress when its destination fails at the
       retry limit or the busy limit. Freeing the destination's whole list
       puts the packet's unread chunks among the free ones. Either the
       egress frees them a second time, or they go to the next fabric packet
       while the PHY waits, and the egress sends another packet's flits
       under a good CRC. A packet picked before the failure and issued after
       it takes a sequence on a failed destination.
     - A packet leaves its list when it is picked, and only the reader frees
       chunks. A picked packet whose destination has failed is dropped at
       issue, takes no sequence, and is counted in TX_DROPPED_PACKETS and
       TX_QUEUE_FREED. The plan freed the unpicked packets at the failure.
       Their further chunk numbers lie in their first flits in the SRAM, so
       the design sets a flush flag instead, under which they are picked
       with a drop bit, dropped at issue and freed by the reader. A head
       admitted in the cycle of the failure, whose check was registered a
       cycle earlier, is dropped at issue in the same way.
     - Runs ``+test=fail_queued +fail=retry`` and ``+test=fail_queued
       +fail=busy`` (a destination failing with a packet in the egress and
       the pool full). Assertions that free and used chunks add up to the
       pool, and that no chunk is freed twice or allocated while in use.
     - fixed, record 32: ``fail_queued`` passes with both limits in the
       sign-off command's bench, with both counters checked; a copy of the
       RTL that issues on a failed destination fails it (busy limit)
   * - Q4
     - high
     - The queue's flops at 512 flits in 2-flit chunks (a link table of
       2,048, list heads and tails, head lengths, cap counts, the write
       register) come to about 4,500, about 9,000 cells at the two cells a
       register at which injection synthesized. The 64 fit compares that
       record 21 had removed add about 3,000. That makes about 113,800
       synthesized cells against the 110,000 that the sign-off command fits
       on one level. The fallback, a single-port fakeram7_256x32 for the
       links, needs about 1.4 accesses a cycle and 256 cycles to build.
     - The 12-flit flop queue is removed in the same change. The budget is
       written from the flop count, at most 108,000 synthesized cells, and
       no function is cut. Chunks of 4 flits, the further chunk numbers in
       the first flit's spare bits, a map of free chunks, clock gates on the
       wide data registers and the pool at 512 flits are the means taken.
       The plan put a next-chunk pointer in every chunk's stored CRC and
       kind bits. The design keeps both numbers in the first flit, because
       a pointer in a chunk's last flit reaches the reader a cycle after the
       next chunk is due.
     - The synthesis count of record 31, by unit against the budget before
       layout.
     - open: counted, 120,397 cells and 31,738 registers, over the budget
       by 12,397 (record 31), and 121,211 in the first full pass (record
       32). The remedy is planned in record 31 and not applied
   * - Q5
     - high
     - The port already admits by the packet's own length (the room rule
       compares the room with the candidate's length), so the plan's
       baseline of 80 to 88 Gb/s did not show its estimate to be
       pessimistic, and the estimate's 245 to 253 Gb/s at 512 flits was below
       the goal. In 2-flit chunks 512 flits hold only about 469 flits of
       random-length packets, and a stream of 3-flit packets fills every
       chunk at 384 flits.
     - The plan's cause and estimate are corrected. Admission by length
       gives 90 to 104 Gb/s without a queue against the bench's 114.4, and
       239 to 244 Gb/s at 512 flits, 253 with 704 usable and 255.6 with 938.
       Capacity and the cap are counted in chunks. 1,024 flits were budgeted
       and both sizes measured before the size was set. Both gave the goal,
       so the smaller one, 512 flits in 4 macros, is taken.
     - The round-trip run at the bound at both sizes, on the committed seed
       (``+test=stall+round_trip +seed=5``) and on ``+test=round_trip``
       with seeds 1 to 4 and 7, recorded before the first synthesis was
       counted (record 31).
     - fixed, record 31: 1,233.0 ns, tx 256.26 and rx 256.08 Gb/s at 512
       and at 1,024 flits on each of those seeds, against 114.38 without
       the queue. Over seeds 1 to 256 the 512-flit pool misses 256 Gb/s
       (record 38).

In 4-flit chunks 512 flits hold about 402 flits of random-length packets
(lnk_port specification, Injection queue sizes), below the estimate's point
of 469 usable flits, and the bench still carries 256.26 Gb/s there. The
estimate was pessimistic with the queue as it was without one. The bench's
fabric offers more than the PHY takes, so the pool is full in these runs and
they cannot tell the sizes apart. A fabric a little slower than the PHY does
tell them apart, through the banks rather than the pool (Q2).

Review of the release and deskew mends
======================================

Two of the seven mends of record 34 change the architecture: release keeps
the latest ACK of each destination instead of queueing control flits in one
order, and the deskew search decides the group of markers from the gaps
between their arrivals. Both were read against the requirements, the
specification's sending, sync, failure, alignment and deskew sections and
the interface's lane and control-flit rules, by a reader who had no part in
them. A case is fixed when a test covers it on the mended RTL. None of the
cases changed the RTL of record 34. M1 and M3 were fixed afterwards, in all
three releases (records 37 and 38), M2 no longer arises with the deskew of
record 38, and M4 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 26 26 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - M1
     - high
     - AM_INTERVAL 16, lane skews of about 0.3, 0.5, 8.3 and 8.3 ns, the
       two late lanes locking last. Their locking markers reach the deskew
       first, the group spans 8 words against a gap of 8, and the tie is
       taken: the lanes align one interval apart, every flit fails its CRC
       (0 good and 2,735 bad in the review's run), and the markers still
       coincide, so the search never starts again. By marker timing alone
       a lead of 8 ns and a lag of 8 ns give the same arrivals, and with
       the 1.74 ns of crossing uncertainty every skew from 6.26 ns up is
       ambiguous at AM_INTERVAL 16. The review's bound for an exact rule
       is AM_INTERVAL 21.
     - Fixed by keeping both groupings (lnk_port specification, Deskew
       depth). A group that spans 10 words or fewer is taken, and the
       verdict records the lanes above the one inner gap that leaves
       another legal grouping. Those lanes drop one interval and keep the
       words behind their heads, every flit is checked under both
       groupings and goes on as it passes, and two flits in a row that pass
       under one grouping only settle it. 32-word lane FIFOs; 4,813 flops
       more than the first fix of record 37, in all three releases. That
       first fix moved the lanes after two failed flits in a row, which
       idle flits of constant content never give.
     - ``+test=deskew_tie`` (run ``reset_each+ack_before_sync+deskew_tie
       +seed=7`` in all three releases, so the test runs at seed 9): 60
       settings at AM_INTERVAL 16 with one lane at 0 ns, one at 8 ns, two
       at random and the lanes reset together, and four more with a wide
       gap, in which single corrupted flits must not move the lanes. It
       fails on the RTL of record 34 and passes after the fix in every
       release (record 37). Over seeds 1 to 30 (the 60 settings each) the
       first counted flit leaves at most 28.5 ns after lock, against 48 ns
       allowed.
       ``+test=deskew_short`` passes on seeds 1 to 16 in every release; it
       failed on seeds 11, 14 and 15 of releases 1.0 and 1.1 and 6 and 9 of
       release 2.0 before.
       ``+test=deskew_idle`` (run ``timeout+deskew_short+deskew_idle
       +seed=2``, the test at seed 4): idle flits of constant content, 16
       settings, five control flits from four intervals after lock, and in
       four settings one corrupted idle flit first. It fails on the RTL of
       record 37 and passes on that of record 38 in every release; seeds 1
       to 16 pass. The first counted flit of deskew_tie now leaves at most
       22.0 ns after lock (record 38).
     - fixed
   * - M2
     - low
     - The deskew's room flag (12 words or fewer) holds the lane's pops
       from its elastic buffer, so the receive path has backpressure
       toward the lanes, against the specification's elastic buffer depth.
       A lane at its marker with 13 words and no word in flight stops
       reading until all four hold markers, and the elastic buffer's one
       entry of margin can overflow, losing lock.
     - Proposed: drop a stale marker at 13 words while the room flag is
       low. Not applied.
     - Not reproduced: the review's simulator resolves synchronizers
       without uncertainty, and about 330 runs reached 14 words with no
       loss of lock. Since record 38 the FIFO holds 32 words and the room
       flag is low only above 28 with the kept words, which the wait at a
       marker (at most 14) and the kept interval (at most 20 behind a head
       that is among the latest) do not reach; no run was made to show it.
     - closed by the deeper FIFO (by reasoning)
   * - M3
     - medium
     - A SYNC_REQ overtakes a held ACK. Destination D has delivered 100 to
       104 and sends ACK(105), which release holds while busy. D's core is
       reset and sends a SYNC_REQ, which the control queue serves first;
       the offer then starts at 100, and D delivers 100 to 104 again,
       although their ACK had reached the port. The old single queue kept
       the order, except when it dropped the ACK when full.
     - A BUSY, SYNC_REQ or SYNC_ACCEPT queued while its destination holds
       an ACK takes that ACK into its entry, and release applies the ACK
       just before the flit. The ACK in the input register counts as held.
       A newer ACK that arrives after the flit stays held and follows it.
       The change adds 104 flops (a flag and a 12-bit sequence per queue
       entry), and the 2-flit rate is unchanged.
     - ``+test=ack_before_sync``, in the bench run after ``reset_each``
       (seed 8). Every other destination has a full window of 2-flit
       packets, D has 3 to 6, and the ACKs go out in one burst with D's
       last. D restarts, and its SYNC_REQ reaches the lanes 600 to 880
       cycles after the burst. On the RTL before the change the offer
       starts at 1 and D delivers its acked packets again, in all three
       releases. After it the offer starts behind them. Seeds 1 to 16 of
       the test alone split the same way, and the other bench runs give
       the same figures as before. Every other destination must then take
       a new packet within 3,000 cycles, so its held ACK was applied
       (record 37).
     - fixed
   * - M4
     - medium
     - Release spends 2k + 2 cycles on an ACK that frees k packets. With 64
       destinations served round robin and short packets (2.7 flits on
       average) an ACK waits about 284 cycles (210 ns) before it is
       applied, which the round-trip budget of the integration notes does
       not count; at 2 flits alone the wait is about 366 ns and release is
       always busy, and the window still covers it.
     - Proposed: overlap the next operation's table read with the current
       walk, which brings a packet to 2 cycles, and serve ACKs first after
       some passes of the queue. Not applied.
     - Computed by the review; the two rate runs pass at 256.26 Gb/s, and
       the round-trip run both ways at the bound on seed 5 too (record
       34).
     - open
