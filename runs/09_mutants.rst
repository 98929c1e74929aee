Mutant survivors
================

We drew the sign-off mutants again on the RTL with the new give-up rule
(``retries_base >= retry_limit``) and the eleven-run bench. The draw is the
same as in record 04, and so are its eight survivors. The bench caught 26 of
30 over all modules and 16 of 20 in control logic. Both pass their bars. Six
of the survivors show cases that no run reached, and two change nothing at
the ports or registers (see below).

The six had four causes:

- The lane 0 release case in ``+test=corners`` puts the marker at the second
  rx_clk0 edge after release. The lane ignores that marker with or without
  the early release of its reset synchronizer. Only a marker at the third
  edge tells them apart, because the early lane has its AM_INTERVAL by then.
- The receive buffer's write queue holds two writes for one bank only when
  heads land on one slot, which a head cut short by the next head does, while
  delivery reads a backlog at a flit a cycle. No run sent cut heads.
- The destination table and the ACK table are drawn per entry. The bench
  timed out destination 30 alone, and checked the ACK age with the age far
  off, so entries 25 and 17 (a timeout pick that does not re-arm) and entry 28
  (a commit in the cycle of its own ACK clear that does not restart the age)
  were never looked at.
- The release queue never held several ACKs at once, so a mutant that
  overwrites the sequence of a waiting ACK with whatever flit passes went
  unseen. The workload's check of zero timeouts does not queue ACKs.

A twelfth run, ``+test=edges +seed=12``, holds one directed case for each. It
runs with AM_INTERVAL 64 to keep its many lock waits short. It raises the
sign-off figure ``rtl_simulation_s`` from 18.1 s to 21.5 s.

================================= ============ ============
figure                            before       after
================================= ============ ============
mutants caught, all modules       26 of 30     28 of 30
mutants caught, control logic     16 of 20     20 of 20
bench runs                        11           12
line coverage                     98.949%      98.949%
branch coverage                   98.251%      98.251%
rtl_simulation_s                  18.1 s       21.5 s
================================= ============ ============

Both columns come from ``signoff run --only bench,coverage,mutants`` on the
same RTL. One control mutant of each draw was proved equivalent and
replaced.

Survivors and their tests
-------------------------

Every case below failed on its mutant in the after draw and passes on the
RTL.

- 13, ``lnk_reset_sync`` of lane 0 with stage1 never reset. Each lane in turn
  gets a 3.01 ns reset that rises 0.1 to 0.9 of a period before the edge
  ahead of the marker's third edge, and STATUS must not show lock 1.5
  intervals after that marker. The mutant fails with
  ``lane 0 release at 0.1 of a period: locked one marker interval after the
  marker of the third edge``.
- 29, ``lnk_rx_buffer`` line 123, the queue jam never seen. With fab_out_ready
  low, 12 far chips send up to five packets each into the receive buffer.
  Then 60 trains of one to six cut heads, each followed by a whole packet,
  arrive while delivery drains the backlog. The mutant loses a flit and fails with ``fab_out delivered a packet
  that no far chip sent``.
- 90 and 96, ``lnk_dest_table`` lines 163 and 189 in entries 25 and 17. One
  packet to each of the 32 destinations is lost, and TX_TIMEOUTS and the
  resent heads must each rise by exactly 32. The mutants give 45 and 36
  timeouts.
- 94, ``lnk_ack_coalesce`` line 241 in entry 28. With ACK_CFG count 2 and age
  300, four sources (one in each group of eight that the ACK pick looks at)
  send a packet, then two more after a pause, in 16 rounds. No ACK beyond the
  one of the count may come within the age of the last packet. The mutant
  sends a second ACK to chip 28 within 298 cycles.
- 108, ``lnk_release`` line 124. Six far chips hold their ACKs, each for a
  different number of packets, and let them go together. On a lossless link
  no timeout and no resend may follow. The mutant gives one timeout and 6
  resent flits.

Two survivors change nothing at the ports or registers, and we keep the
arguments of record 04:

- 15, ``lnk_flit_check`` line 207, ``ev_abort`` not reset. An abort taken at
  the first reset edge shows in ``ev_abort`` in the second cycle of the reset
  only. Its only readers, ``lnk_rx_buffer`` and ``lnk_dedup``, are held in
  reset in that cycle, and the frame state that could raise it again is
  already idle.
- 25, ``lnk_ack_coalesce`` line 225, ``first`` of entry 2 written at a commit
  that meets its ACK clear during reset. After the reset ``pending`` is 0, and
  the commit that sets it writes ``first`` in the same edge, whichever branch
  it takes. The age scan reads ``first`` only while ``pending`` is set.

The case for both sweeps 11 minimum core resets across the train of ten cut
heads and the six short packets that chip 2 sends, with ACK_CFG count 1, and
after each restart checks that the first ACK to chip 2 waits the full age of
300 ticks after its offer. The R11 monitors check that nothing is taken or
delivered while in reset. The bench cannot see inside the design, so we ran
the same case once in a private copy with a probe on the internal signals.
It reached an abort at the first reset edge three times and a commit of chip
2 that met its ACK clear at the first reset edge once, and both mutants still
pass.

Open points
-----------

- The kill of 94 depends on a commit that meets its ACK clear in the same
  cycle. The probe saw this for chip 28 in 4 of the 16 rounds, so a change
  that moves the run's timing can lose it. Likewise the offsets of the core
  reset sweep were set with the probe, and only one of them reaches the case
  of 25.
- The tests of 90, 96 and 94 cover every destination, or one source in each
  group of eight. They do not try every ACK table entry.
