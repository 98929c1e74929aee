Bench of the busy limit
=======================

Release 1.1 adds the busy limit, the stall flag of a receiver and the single
retry decision. The bench change is ``eco/tb.patch`` on the release 1.0
bench, and ``eco/bench_runs.txt`` lists its twelve runs. ``make eco_sources``
applies both patches to copies in ``build/busy_limit/copy``, where the
sign-off command runs the bench. We also built the patched bench against
``rtl/`` of release 1.0, and the unpatched release 1.0 bench against the
patched RTL (``make bench_1_0_on_busy_limit``), both with the sign-off
command's simulator options.

What the bench adds
-------------------

- The far chips can answer with BUSYs that carry the stalled flag (bit 186),
  flag them in turn, or refuse packets of 9 flits with plain BUSYs while they
  take the short ones. They can send packets of 2 and 9 flits only.
- The fabric can hold ``fab_out_ready`` low while its own injection waits,
  the consumer of the chained case.
- A stall model checks the flag of every BUSY that the port sends, with the
  rule of the specification (lnk_port specification, Busy limit). It counts
  the cycles of each delivery wait in which injection holds no flit back,
  holds that count through injection waits and clears it in the first cycle
  without a delivery wait. The phase of the time base is not visible, so it
  keeps these cycles by cycle number modulo PRESCALE + 1, and the fullest
  and the emptiest residue bound the port's tick count. A BUSY may carry the
  flag only if some wait that it could have sampled reached STALL_TIME ticks
  at the fullest residue, and must carry it if every such wait reached it at
  the emptiest. Without injection waits these are the bounds of the
  specification, (STALL_TIME - 1) x (PRESCALE + 1) + 1 and STALL_TIME x
  (PRESCALE + 1) + 1 cycles. STALL_TIME 0 allows no flag, and a wait that
  began before a change of STALL_TIME or PRESCALE is not judged. The sample
  lies 2 to 120 cycles before the PHY port takes the BUSY.
- Packets for a chip that the port may fail are marked as possibly lost at
  injection, and packets that were acked but not yet delivered are marked
  lost at a core reset of the port, as the specification allows (Resets).
- ``+test=`` may name several tests joined by ``+``. They run one after
  another, each with the next seed, after every domain has been reset and
  the bench has returned to the state of a fresh run. A sequence stops at
  the first test that fails.

Runs
----

The twelve runs hold every run of release 1.0 with its own seed, and the
five runs that the ECO first added.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - run
     - release 1.0 run
     - cases
   * - ``+test=workload +seed=1``
     - the same
     - sustained workload, throughput figures
   * - ``+test=timeout +seed=2``, ``paths +seed=3``, ``window +seed=4``,
       ``stall +seed=5``, ``session +seed=6``
     - the same
     - as in release 1.0, with the stall model on every BUSY
   * - ``+test=reset_each +seed=7 +busy=1``
     - ``reset_each +seed=7``
     - each reset alone in mid-traffic, with a far consumer stalled for good
       and the fabric pausing past STALL_TIME; the new registers at their
       reset values after the core reset, kept across lane and APB resets,
       read in the first APB cycle after each reset
   * - ``+test=reset_min +seed=8 +busy=1``
     - ``reset_min +seed=8``
     - minimum-length resets from random states with the same busy state,
       the receive buffer full and the port's flag set before each reset
   * - ``+test=faults+faults +seed=9``
     - ``faults +seed=9`` and ``+seed=10``
     - both fault mixes, one after the other
   * - ``+test=corners +seed=11``, ``edges +seed=12``
     - the same
     - as in release 1.0
   * - ``+test=busy_limit+busy_stall+limit_write +seed=13``
     - none
     - busy_limit (seed 13): new registers, a far consumer stalled for good at
       BUSY_LIMIT 1, 4 and 15, all 32 destinations at once, two stalls one
       counted timeout short of the limit, resync while stalled and after
       recovery, a far flag that sets late, a stalled BUSY that lands after a
       retry failure. busy_stall (seed 14): the port as a stalled receiver,
       STALL_TIME 0, a stall shorter than STALL_TIME, STALL_TIME 3 at
       PRESCALE 499, an oversubscribed receiver, a far receiver that refuses
       9-flit packets, far BUSYs flagged in turn, the chained stall.
       limit_write (seed 15): RETRY_LIMIT and BUSY_LIMIT written in each of
       9 cycles around a pick

The release 1.0 reset runs without the busy state, and every other release
1.0 run with the new settings at their reset values, run as the check
``make bench_1_0_on_busy_limit``. ``scripts/eco_design.py`` refuses a list of
more than twelve runs, one that does not begin with the workload run, and
one in which a release 1.0 run is missing with its seed and plusargs.

Stall count through injection waits
-----------------------------------

The first stall model followed a rule in which an injection wait restarted
the count and cleared the flag. The RTL and the specification hold the count
while the chip's own injection waits and keep a flag that is set until the
delivery wait ends. Both reset runs with busy state therefore failed:

.. code-block:: text

   stall flag: BUSY to 3 flagged after at most 52 waiting cycles, STALL_TIME 100 at PRESCALE 0 needs 100

There, delivery had waited 152 cycles with injection held in 24 of them and
in four single cycles later. The RTL is right, and the model now holds the
count as described above. We compared the model with the port's flag in a
build that also read the flag inside the port (not part of the bench). Over
all runs, and the two reset runs and ``busy_stall`` with seeds 21 to 23, the
flag lay within the model's bounds in every cycle, and BUSYs reached the PHY
port 6 to 14 cycles after they sampled it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - run
     - before
     - after
   * - ``reset_each`` with busy state, seeds 7 and 16
     - FAIL (seed 16)
     - pass
   * - ``reset_min`` with busy state, seeds 8 and 17
     - FAIL (seed 17)
     - pass
   * - both, seeds 21, 22 and 23
     - FAIL
     - pass

The coarse time base case used to start each stall with an empty receive
buffer, so no BUSY came before the buffer had filled, about 1,000 cycles in,
and a flag one tick early went unseen. Each of its three waits now starts
with one flit taken from a full buffer, and the BUSYs of the first two ticks
must all be plain.

We built the bench against copies of the patched RTL with one edit each.
Each edit fails at least one of the twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - edit
     - failing runs
   * - count restarts at an injection wait
     - both reset runs (BUSY not flagged)
   * - flag cleared by an injection wait
     - both reset runs (BUSY not flagged)
   * - no injection term
     - both reset runs and the busy run (flag too early)
   * - flag one tick early
     - the busy run, coarse time base
   * - flag one tick late
     - the busy run, coarse time base
   * - entry 0 never sets busy_stalled
     - the busy run, all destinations at once

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 34

   * - runs
     - RTL
     - result
     - note
   * - twelve runs of 1.0, bench of 1.0
     - 1.1
     - 12 pass
     - ``make bench_1_0_on_busy_limit``
   * - the twelve runs above
     - 1.1
     - 12 pass
     - 495 us of simulated time
   * - ``+test=limit_write +seed=15``
     - 1.0
     - FAIL
     - split decision, as expected
   * - ``+test=limit_write +seed=15``
     - 1.1
     - pass
     -

The workload gives the figures of release 1.0: ``tx_gbps`` 256.26,
``rx_gbps`` 256.08 over 26,769 cycles, and ``timeout_cycles`` 11.

.. list-table:: Port as a sender (TIMEOUT 150, PRESCALE 0, far latency 20 cycles each way)
   :header-rows: 1
   :widths: 30 20 25 25

   * - case
     - failed at timeout
     - other destination held
     - bound
   * - BUSY_LIMIT 1
     - 3
     - 911 cycles
     - 942 cycles
   * - BUSY_LIMIT 4
     - 6
     - 1,771 cycles
     - 1,884 cycles
   * - BUSY_LIMIT 15
     - 17
     - 4,935 cycles
     - 5,338 cycles
   * - resync while stalled, BUSY_LIMIT 2
     - 3
     - 911 cycles
     - 942 cycles
   * - far flag after 942 cycles, BUSY_LIMIT 1
     - 6
     - 1,770 cycles
     - 1,884 cycles

Earlier ACKs stand since the last pick, so the first timeout of a stall does
not count, and the failure comes at timeout BUSY_LIMIT + 2. After a RESYNC
the offer pick clears the flags, and it comes at BUSY_LIMIT + 1. The bound is
BUSY_LIMIT + 2 rounds, one fewer after a RESYNC, plus the far chip's own
STALL_TIME. A round is TIMEOUT plus both network latencies, a full window of
64 flits and 60 cycles. With all 32 far consumers stalled at once at
BUSY_LIMIT 1, every destination failed by the busy limit (TX_BUSY_FAILS +32)
and came back after its RESYNC.

On the receiving side the port's flag rose when the held count reached 100
cycles at STALL_TIME 100 and PRESCALE 0, as the bounds require. At
STALL_TIME 300 and PRESCALE 3 the first flagged BUSY came from a wait of at
most 1,206 cycles (1,197 needed). At STALL_TIME 3 and PRESCALE 499 the three
waits gave 502 plain and 446 flagged BUSYs, all within the model. STALL_TIME
0 gave 159 BUSYs without a flag, a stall of 1,000 cycles against 1,200 gave
39, the oversubscribed receiver 493 over 67 pauses of 20 to 150 cycles, and
the chained stall 132, and only the stalled chip failed.

``limit_write`` prints the write's landing against the deadline and the
outcome of each pick. On 1.1 each sweep changes its outcome once, and no
pick splits or wedges:

.. code-block:: text

   RETRY_LIMIT 1 to 0: -9:failed ... -4:failed -3:resent -2:resent -1:resent
   BUSY_LIMIT 2 to 1: -8:failed ... -5:failed -4:resent ... 0:resent

On 1.0 the write that lands three cycles before the deadline splits the
decision in both directions:

.. code-block:: text

   retry limit 1 to 0, offset -2: split decision at write -3 cycles after deadline: FAILED 0,
     TX_DEST_FAILS +1, TX_DISCARDED_FLITS +2, resent 0
   retry limit 1 to 0, offset -2: wedged, 72 flits to 9 and 4 to 16 not through in 4000 cycles,
     fab_in_ready low for the last 3932 cycles
   retry limit 0 to 1, offset -2: split decision at write -3 cycles after deadline: FAILED 1,
     TX_DEST_FAILS +0, TX_DISCARDED_FLITS +0, resent 1

Sign-off checks
---------------

``signoff run signoff/lnk_port_busy_limit.toml --only
lock,design,bench,mutants,coverage`` passed every check it ran:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_tx_gbps=256.26 bench_rx_gbps=256.08 bench_cycles=26769 bench_timeout_cycles=11

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured
     - bar
   * - mutants, all
     - 28 of 30
     - 26 of 30
   * - mutants, control
     - 20 of 20 (1 more proved equivalent)
     - 14 of 20
   * - lines
     - 99.42 % (1,886 of 1,897)
     - 90 %
   * - branches
     - 98.47 % (710 of 721)
     - 90 %
   * - ``rtl_simulation_s``
     - 24.6 s
     - 40 s

The runs that caught the mutants, in the command's order:
``faults+faults`` 15 and 14 (all and control), ``corners`` 5 and 0,
``edges`` 1 and 4, ``reset_each`` with busy state 2 and 1, the busy run 0
and 1, and ``workload``, ``timeout``, ``paths``, ``window`` and ``stall`` one
each of all. The control mutant that the busy run catches (105,
``rel_on && rel_busy && rel_stalled`` stuck at 0 in entry 0) survived the
earlier list, whose busy cases never failed entry 0, and the case of all
destinations at once was added for it.

Two mutants survive, and no test can observe either. The command's proof
ran out of time on both, so they count as survivors:

- 15, the core reset lost on ev_abort of lnk_flit_check. frame is reset to
  idle at the first edge of a core reset, so abort_next, and with it
  ev_abort, is 0 from the second edge. Every reader (lnk_dedup and
  lnk_rx_buffer) is held in the same reset, which lasts at least 40 cycles.
- 26, the core reset lost on first of lnk_ack_coalesce. first is written in
  the same cycle as pending rises, and the age scan samples pending and
  first together, so a first that pending does not cover is never read.

A sign-off run with 17 separate runs had taken 34.6 s. The first twelve-run
list took 50.6 s while another job loaded the machine, and 33.5 to 45.4 s
in later runs. The test processes waited on a level between tests, which the
simulator evaluates at every step, and this cost about a quarter of each
run. With events in its place the runs take 24.6 s, and 26.2 s one at a
time.

Open
----

- Gate-level simulation of the ECO (gatesim) was not run.
- ``rtl_simulation_s`` depends on the load of the machine. The 24.6 s were
  measured with other jobs running, but a fully loaded machine may still
  push it towards 40 s.
