Release run on one commit: make signoff of releases 1.0, 1.1 and 2.0
====================================================================

We cloned commit 75953db into an empty folder, linked ``build/`` to an empty
cache folder and ran, with an empty HOME:

.. code-block:: text

   /usr/bin/time -v make signoff SIGNOFF_ARGS=--record

This is the first ``make signoff`` of all three releases on one commit that
ran to its end (record 28 ran 2.0 and 1.0 on 0b6a929, whose step list left
out release 1.1). The target built release 1.0 to GDS, the busy-limit ECO on
its routed database and release 2.0 from its own sources, then ran the three
hand-offs, the comparison with the released checksums, and the sign-off
command and project steps of release 2.0, then of 1.0, then of 1.1. Jobs: 8
threads for every layout stage, ``-j 4`` for the sign-off command on release
2.0 and ``-j 12`` on releases 1.0 and 1.1 (the Makefile's defaults). Beside
it ran, for part of the time: one CI run (last section), three layouts of
record 27 at 8 threads (about 5 minutes each), one final stage
and their project reports.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN lnk_port_pod64 (not signed off): 28 passed; open: goals;
     not applicable: frozen, antenna, levels, faults, record
   OPEN  goals   6 of 7 items passed
           fail bench_round_trip_tx_gbps: 114.38 (at least 256) [open: D2 ...]
   SIGNOFF PASS lnk_port: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS lnk_port_busy_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project step passed:

.. code-block:: text

   PASS     handoff                   286 s
   PASS     handoff_busy_limit        187 s
   PASS     pod64_handoff             100 s
   PASS     released_check              8 s
   PASS     pod64_pin_map               5 s
   PASS     pod64_signoff-run        6245 s
   PASS     pod64_signoff-floorplan, -vt_util, -gray, -clocks, -scan_shift, -xcheck
   PASS     pod64_equivalence          50 s
   PASS     pin_map                     6 s
   PASS     signoff-run              3591 s
   PASS     signoff-floorplan, -vt_util, -gray, -clocks, -scan_shift, -xcheck
   PASS     equivalence                39 s
   PASS     pin_map_busy_limit         10 s
   PASS     signoff_busy_limit-run   3142 s
   PASS     signoff_busy_limit-floorplan, -vt_util, -gray, -clocks, -scan_shift, -xcheck
   PASS     equivalence_busy_limit     30 s
   steps: 31 passed, 0 failed, 0 skipped

``make released_check`` found the final netlists and DEFs of releases 1.0
and 1.1 equal to their released checksums, and the figures of 1.0 and 1.1
equal records 14 and 19 (1.0: setup +7.3 ps, hold +8.8 ps, power 302.6 mW;
1.1: setup +17.7 ps, hold +8.4 ps, power 303.45 mW, all estimates where an
SRAM is on the path). ``--record`` wrote ``runs/signoff.csv`` again, and it
came out byte for byte as committed. The three manifests name the clean
commit 75953db.

Release 2.0
-----------

Every figure equals record 28, except mutants, which now count the tests of
record 29:

=============================== ===============================================
figure                          release 2.0, this run
=============================== ===============================================
setup / hold, sign-off          +11.6 ps (func SS, ``fab_out_ready`` to
                                ``head_data[235]``) / +12.3 ps (FF)
setup / hold by mode and corner func SS +11.6 / +34.8, func FF +159.8 / +12.3,
(sign-off)                      shift SS +173.9 / +17.5, shift FF +346.9 /
                                +12.3 ps
port skew                       core_clk 17.8 ps (at most 37), lanes at most
                                6.1 ps, every port register within its budget
static IR drop (estimate)       VDD 1.945% (13.6 mV at
                                ``clkbuf_leaf_414_core_clk``), VSS 1.250%
power (estimate)                315.9 mW on the workload
bench                           20 of 20 items; workload 256.26 / 256.08 Gb/s,
                                timeout 11 cycles; round trip 1,233 ns,
                                tx 114.38 (goal 256, open), rx 256.08 Gb/s
mutants                         28 of 30 (93.3%, at least 85); control 20 of
                                20 (at least 70)
coverage                        lines 99.11% (1,894 of 1,911), branches 98.34%
                                (709 of 721)
gatesim, drc, lvs, equiv, ...   pass
placed / routed cells           126,440 cells after routing, utilization
                                66.1%, die 82,871 um2
=============================== ===============================================

The project steps of release 2.0 gave the figures of record 27: core_clk
skew 45.8 / 36.0 ps and insertion 326.5 / 198.6 ps at SS / FF, the lane
clocks at most 20.5 ps of skew and 135.5 ps of insertion, apb_clk 5.0 ps;
Gray latest bit 478.6 / 261.0 ps, worst spread 74.5 / 35.2 ps. Global
routing left 865 tracks over after repair and 339 edges after the passes
(flow). The hand-off manifest names commit 75953db.

Time and memory
---------------

================================= =============================================
figure                            this run, 75953db
================================= =============================================
wall time                         4 h 15 min 58 s (15,359 s)
builds of all three releases      25.6 min (before the first step)
hand-offs                         9.6 min (1.0, 1.1, 2.0)
sign-off command, release 2.0     104.1 min at -j 4, with CI and three layouts
                                  beside it for its first 45 minutes
sign-off command, release 1.0     59.9 min at -j 12, alone
sign-off command, release 1.1     52.4 min at -j 12, alone
other project steps               4.6 min
largest process                   18.3 GB (maximum resident set)
memory in use on the machine      28.7 GB at most (47 GB in all), sampled every
                                  20 s, during the sign-off command on 1.1
CPU                               467% on average (19.9 h of user time)
================================= =============================================

The sign-off command on release 1.0 took 59.9 minutes here against 45.6 in
record 28, with nothing else on the machine; we did not find out why. At
these job counts the run leaves some 18 GB of memory free and two thirds of
the cores idle on average, but the sign-off command runs one configuration
at a time, so its three runs set the wall time. A session that starts the
run must allow about 4 h 20 min, and about 6 h with the release bars below.

Release bars
------------

``signoff run signoff/lnk_port_pod64.toml --release -j 4`` ran on the same
clone when ``make signoff`` had ended, alone on the machine, with its own
output folder:

.. code-block:: text

   PASS  record       22 of 22 items passed
   FAIL  goals        6 of 7 items passed
           fail bench_round_trip_tx_gbps: 114.38 (at least 256) [open: D2 ...]
   N/A   levels, faults, frozen, antenna
   SIGNOFF FAIL lnk_port_pod64 (not signed off): 29 passed; failed: goals;
     not applicable: frozen, antenna, levels, faults

Under the release bars nothing may be open, so the goal of record 26 that the
ordinary run lists as open fails here, as expected; every other check passes,
and the record check finds the figures equal to ``runs/signoff.csv``. It took
87 minutes 26 seconds, with 18.5 GB for the largest process and 23.2 GB in
use on the machine at most. Release 2.0 is therefore not released: its
release bars fail on the one goal that stays open until the architecture
changes (design review D2).

CI
--

A fresh clone of 24461a8 (this run's commit with the SPEF check of record 27
and the record's new figures) ran ``.ci/run`` with an empty HOME beside the
release run's sign-off of release 2.0: 8 steps passed in 13 minutes 36
seconds (pod64_ci-flow 329 s, pod64_equivalence 53 s, pod64_ci-bench 90 s,
ci-function 290 s, ci-eco-bench 48 s; ci-released left out the flows of 1.0
and 1.1, whose inputs equal the released ones).
