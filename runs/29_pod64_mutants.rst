Release 2.0 bench: the survivors of the mutant draw
===================================================

With the round-trip run passing functionally, the sign-off command ran mutants
and coverage over the whole twelve-run bench of release 2.0 for the first time.
The draw is that of the scratch run in record 24, and so were its four
survivors:

.. code-block:: text

   signoff run signoff/lnk_port_pod64.toml -j 4 --only lock,design,bench,mutants,coverage --out build/s17_mut
   note: survivor 5 (all): lnk_ack_coalesce.sv:261: bit 0 of a constant inverted in 'ack_count <= 4'd1',
         in the logic of u_rx_core.u_ack_coalesce.ack_due
   note: survivor 15 (all): lnk_flit_check.sv:209: ...rst_n stuck at 1 in 'if (!rst_n) begin',
         in the logic of u_rx_core.u_flit_check.ev_abort
   note: survivor 26 (all): lnk_dedup.sv:684: 'session_q[s] <= '0' stuck at 0, in the logic of u_rx_core.u_dedup.session_q
   note: survivor 92 (control): lnk_dest_table.sv:300: 'inj_on && inj_offer' stuck at 0 as the condition of
         'offer_seq[i] <= next_seq[i];', in the logic of u_tx_core.u_table.offer_seq

In that run bench, coverage and mutants were marked failed only because
``signoff/pending`` still held rows for the round-trip run and for the coverage
and mutants checks, under which nothing failed. Those rows were gone by the
final run. Three of the survivors sit in one entry of a per-source or
per-destination table: 5 in the ACK compare of source 55, 26 in the session of
source 48 and 92 in destination 8. We found the entries in the command's
mutated netlist.

Mutant 5, ACK count of 1 at a clear
-----------------------------------

When a commit meets the ACK clear of its own source, the ACK being cleared
already carries the base that includes the new commit, because the dedup writes
the base in the same edge as it signals the commit. With ACK_CFG.count 1, the
design then sends a second ACK with the same sequence at once. The mutant sends
none and keeps the commit pending, so a further ACK leaves when the age runs
out. ``edge_count_one`` could not see this. It ran on sources 46, 53, 60 and 3
only, it checked the sequence of the last ACK (which is right in both cases),
and the next pair of the same source came about 250 cycles later, well before
its age of 2000, and cleared the pending commit.

The new case ``edge_count_one_quiet`` follows the rule of the specification
(lnk_port specification, Sending and acks). At count 1 every commit asks for an
ACK, so no commit is left for the age. Each of the 64 sources in turn sends two
packets back to back, 40 rounds in all with ACK_CFG.age 400, and after its ACKs
have gone out, no further ACK may reach it within the age. The meeting of a
commit with the clear depends on the phase of the ACK pick, which the bench
cannot set, so every source repeats the pair with a random pause after it. In a
private build with a probe on the RTL (not part of the bench), 284 of the 2,560
pairs of one run met the clear. That is 4.4 per source on average, and source 37
met it none. Without the pause the ACK pick stayed busy, and 37 meetings fell on 13
sources, most of them the first of a group of eight.

Mutant 92, offer of an injection
--------------------------------

The mutant leaves ``offer_seq`` of destination 8 at its old value when an
injection makes the offer. ``inject_offer`` exercises this on destination 20
only. The new case ``edge_injection_offers`` runs at the start of the edges
test, right after the core reset, for all 64 destinations. Each first packet
makes injection offer start 0. Its SYNC_ACCEPT is lost while the far chip takes
and acks the packet, so the window empties unsynced. The next packet makes
injection offer start 1, and its accept alone must sync the destination with no
further offer, resend or timeout. TIMEOUT is 5000 for the case, and the
destinations are taken 12 cycles apart, because 64 ACKs at once overflowed the
8-entry release queue on the first try and ten destinations kept their windows.

Mutants 15 and 26, proved equivalent
------------------------------------

Neither can change an output, and the command's own proof gives up on both
because it leaves the core reset free. We proved both with Yosys (read_slang)
and ABC on ``lnk_rx_core`` at DESTS = 64, which holds both mutated modules.
``pod64/proofs/run.sh`` (``make mutant_proofs_pod64``, outside CI) builds the
models from the patched RTL, runs every step below and ends with one PASS or
FAIL line each; it fails unless each proof closes and each planted
difference stays open. The
rest of the port is the same in both designs and sees only the port inputs and
the outputs of ``lnk_rx_core``. The model is as follows:

* The deskew output (flit, flit_valid, link_up) is cut to free inputs, since
  nothing downstream feeds back into it. Every other input is free too.
* The SRAM macros are cut. Their outputs are free inputs shared by both copies,
  and their inputs are compared as outputs.
* Clock gates become flop enables with scan_en low, which is the functional
  mode.
* Every register starts at zero and the core reset is held for the first three
  cycles. Later, every reset lasts at least two core edges. This is what
  ``lnk_reset_sync`` guarantees for any pulse on ``core_rst_n``. The
  specification's minimum (30 ns) is far longer.

Mutant 15 leaves ``ev_abort`` out of the reset. At the first reset edge it can
take an abort of the open packet, and the frame state is cleared in that edge,
so it is 0 again from the second edge on. We split the proof in two:

* Lemma A (the flit check alone, both versions, ``pdr``): ``ev_abort`` of the
  mutant differs only in cycles after the first edge of a reset, and every
  other output never differs. ``pdr`` proved both in 78 s. With resets of one edge
  allowed, ``bmc3`` finds the difference in frame 6.
* Lemma B (``lnk_rx_core``, ``&scorr``): the design with ``ev_abort`` replaced
  by a free input in exactly those cycles has the same outputs as the design
  itself. All 50 outputs reduce to the constant 0 in 5 s. With the input free in every
  cycle, 13,346 latches and 44 of the 50 outputs stay open.

Mutant 26 leaves ``session_q[48]`` out of the reset. Every read of the session
of a source is guarded by its valid bit, which the reset clears, and the ACK pick
reads it only for a source that is valid or whose write is on its way. Signal
correspondence alone cannot show that. The stale value makes the session
registers equal only under their valid bits, and the whole dedup and ACK state
stays unmerged (13,344 latches). ``pdr`` on that model found nothing in
1,200 s. The invariants are listed in ``aux26.txt``. Four of them state
equalities under valid bits, and eleven state that the ACK path and the dedup
pipeline touch source 48 only once it is valid or being written.

* ``pdr`` proved the eleven invariants on the original design and on the
  mutant alone, in under a second each.
* ``scorr -c`` then proved all 50 outputs and the four conditional equalities
  of the original against the mutant in 186 s, with the eleven invariants as
  constraints.
* With the same invariants and the CRC error event raised for every flit (an
  observable edit), output 13 (``rx_evt``) stays open.

Results
-------

=============================== ============ ================= ================
figure                          release 1.1  2.0, first run    2.0, final run
=============================== ============ ================= ================
mutants, all                    28 of 30     27 of 30          28 of 30
mutants, control                20 of 20     19 of 20          20 of 20 (1 more
                                                               proved)
lines                           99.42 %      99.11 % (1,894    99.11 % (1,894
                                             of 1,911)         of 1,911)
branches                        98.47 %      98.336 % (709     98.336 % (709
                                             of 721)           of 721)
``rtl_simulation_s``            24.6 s       34.2 s            37.9 s
corners+edges+clear_walk run    \-           5.0 s             7.5 s
=============================== ============ ================= ================

Both release 2.0 columns come from the sign-off command on the same RTL and
draw. The new cases raised neither coverage figure, and the uncovered points are
the same 17 lines and 12 branches. The two that remain survivors in the
command's count, 15 and 26, are those proved equivalent above.

.. code-block:: text

   signoff run signoff/lnk_port_pod64.toml -j 4 --only lock,design,bench,mutants,coverage --out build/s17_mut_final
   PASS  bench        20 of 20 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 581 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   5,all,caught,"test=corners+edges+clear_walk,seed=11"
   92,control,caught,"test=corners+edges+clear_walk,seed=11"

======================================================== =============
command                                                  wall time
======================================================== =============
first mutants and coverage run (``build/s17_mut``)       11 min 35 s
bench only, new bench (``--only lock,design,bench``)     1 min 17 s
final mutants and coverage run (``build/s17_mut_final``) 9 min 44 s
both proofs (``run.sh``), one thread                     18 min 47 s
======================================================== =============

The sign-off runs used 4 jobs. We also built the bench on the command's
mutated netlist ourselves and ran the edges test with seeds 13 to 20. It passed
with no mutant, and it failed with mutant 5 and with mutant 92 for every seed.

Open points
-----------

* The case of mutant 5 is statistical. At 4.4 meetings per source a run misses
  a given source with a chance of about 1 %, and in the probed run one source of
  64 had none. The drawn entry 55 was caught in all nine seeds tried.
* The proofs are not a check of the sign-off command and do not run in CI.
  The committed ``run.sh`` gained its verdict lines after the runs above;
  its first whole run is in the last section.
  They cover ``lnk_rx_core`` in the functional mode with the reset property
  above, and nothing in the scan shift mode.
* The bench runs now take 37.9 s in all, close to the command's 40 s note.

Run of the committed proof script
---------------------------------

``make mutant_proofs_pod64`` on 8f616d3, with the verdict lines, took 18 min
52 s on one thread beside the 1.1 sign-off of record 28:

.. code-block:: text

   PASS  lemma 15A: ev_abort differs only from the second cycle of a reset
   PASS  lemma 15A with resets of one edge: a difference is found
   PASS  mutant 15: all 50 outputs of the receive core equal
   PASS  ev_abort free in every cycle: outputs stay open
   PASS  invariants of mutant 26 on the design
   PASS  invariants of mutant 26 on the mutant
   PASS  mutant 26: all outputs and conditional equalities equal
   PASS  CRC error event on every flit: rx_evt stays open

The second, fourth and last lines are the script's bad inputs: a shorter
reset, a free ``ev_abort`` and a planted change must each leave a difference,
and they do.
