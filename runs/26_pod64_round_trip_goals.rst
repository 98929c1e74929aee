Release 2.0 bench: the round-trip run under the locked goals
============================================================

The run at the derived round-trip bound (``+test=round_trip``, record 23)
failed the bench on its own throughput bar, and with it coverage, mutants
and the gate-level runs, which the sign-off command runs only over a bench
that passes. The locked limits of ``lnk_port_pod64`` now carry that bar as
three goals, as they carry the workload's figures:

=============================== ========= ===================
goal                            bound     figure (this run)
=============================== ========= ===================
``bench_round_trip_ns``         >= 1,232  1,233
``bench_round_trip_tx_gbps``    >= 256    114.38 (missed)
``bench_round_trip_rx_gbps``    >= 256    256.08
=============================== ========= ===================

Commit f221c88 copies the lock and turns the run's throughput ``fail`` into a
note, in the same change. The run keeps its traffic, the far end's latency
and every functional check: the data of every packet, FAILED after the
drain, and the transmit counters. It prints the three figures on ``FIGURE``
lines, which the command reads. ``make pod64_ci-bench`` on that commit:

.. code-block:: text

   PASS  design       14 of 14 items passed, 42 s
   FAIL  bench        20 of 21 items passed, 77 s
           fail pending/run/test=stall+round_trip,seed=5: nothing fails under the pending
           row lnk_port_pod64:bench:run/test=stall+round_trip,seed=5: remove the row
   figures: bench_tx_gbps=256.26 bench_rx_gbps=256.08 bench_cycles=26812 bench_timeout_cycles=11
     bench_round_trip_ns=1233 bench_round_trip_tx_gbps=114.38 bench_round_trip_rx_gbps=256.08

Every run passes, so the pending rows of bench, coverage, mutants and gatesim
went in the same commit, and one row
``lnk_port_pod64:goals:bench_round_trip_tx_gbps`` gives the figure and its
cause. The cause is unchanged from record 23: with uniformly random
destinations one destination often draws more than the 23 flits that its
32-flit window lets through in a round trip, and its packet at the head of
the single injection stream holds every other destination. The requirements
fix both the window and the stream, so release 2.0 stays open on this goal.
The specification (Window and round trip) names the two changes that would
remove the wait, and releases 1.0 and 1.1 share the limit above about 430 ns
of round trip.
