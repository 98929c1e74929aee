Release run: one make signoff of releases 1.0, 1.1 and 2.0 on one commit
========================================================================

We cloned commit 0b6a929 into an empty folder, linked ``build/`` to an empty
cache folder and ran, with an empty HOME, beside a CI run (last section), one
layout experiment of record 27 and single-thread picture and drop scripts:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

The target builds release 1.0 to GDS, the busy-limit ECO on its routed
database, and release 2.0 from its own sources, then runs the hand-offs, the
comparison with the released checksums, and the sign-off command and project
checks of release 2.0, then of 1.0 and of 1.1. Jobs: 8 threads for every
layout stage, ``-j 4`` for the sign-off command on release 2.0 and ``-j 12``
on releases 1.0 and 1.1 (the Makefile's defaults). This is the first run of
all three on one commit.

Release 2.0
-----------

.. code-block:: text

   SIGNOFF OPEN lnk_port_pod64 (not signed off): 28 passed; open: goals;
     not applicable: frozen, antenna, levels, faults, record
   OPEN  goals        6 of 7 items passed
           fail bench_round_trip_tx_gbps: 114.38 (at least 256) [open: D2 ...]
   PASS  bench        20 of 20 items passed
   PASS  coverage     lines 99.11% (1,894 of 1,911), branches 98.34% (709 of 721)
   PASS  mutants      27 of 30 caught (90%, at least 85); control 19 of 20 (95%, at least 70)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        setup/func/SS 0.011569 ns, fab_out_ready to u_rx_core.u_rx_buffer.head_data[235]
                      hold/func/FF 0.012252 ns
   PASS  ir           drop/VDD 1.9453 % (at most 2), 13.6 mV at clkbuf_leaf_414_core_clk (227.34, 84.51)
                      drop/VSS 1.2496 %
   PASS  power        315.86 mW on the workload (estimate)
   PASS  clocks       port_skew/func/SS/core_clk 0.017807 ns (at most 0.037)
   PASS  drc, lvs, routing, equiv, rtl, structure, crossings, constrained, exceptions, sdc,
         electrical, corners, parasitics, grid, placement, macros, rebuilt, size, design, lock

Every project step of release 2.0 passed: the hand-off (81 s, now with the
GDS, netlist, SPEF and manifest), the pin map, the floorplan and scan check,
the Vt check, the Gray and clock reports, the scan shift, the four-state run
and the two-step equivalence. The only open item is the goal of record 26.
The mutants that survive are 5, 15, 26 and 92, as in record 24.

Release 1.0
-----------

.. code-block:: text

   SIGNOFF PASS lnk_port: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... synth_cells=83523 die_area_um2=76692 cell_area_um2=16926 power_mw=302.58
     setup_slack_ns=0.007323 hold_slack_ns=0.008827

Every figure equals record 14, its rows of ``runs/signoff.csv`` came out
unchanged, every project step passed, and ``make released_check`` found the
final netlists and DEFs of 1.0 and 1.1 equal to their released checksums.

Release 1.1 was left out
------------------------

The run ended after 21 steps, and none of them was release 1.1's: the step
list of ``make signoff`` was expanded where it is assigned, ahead of the
definition of the 1.1 steps, so they came out empty, and the 1.1 hand-off
was never in the list. The fault is older than this run (it is in 6b40296
too); record 24 did not see it because that run signed off release 2.0 by
its own target. Commit 33f37ef expands the list where the recipe uses it and
puts the 1.1 hand-off among the hand-offs; ``make --eval`` on the list now
gives 31 steps. The same clone, pulled to 33f37ef (the Makefile and the
documents change, no input of any layout), then ran the 1.1 part:

.. code-block:: text

   make signoff SIGNOFF_RELEASES=1.1 SIGNOFF_ARGS=--record
   SIGNOFF PASS lnk_port_busy_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=85549 die_area_um2=76692 cell_area_um2=17224 power_mw=303.45
     setup_slack_ns=0.017731 hold_slack_ns=0.00838

   PASS     handoff                   172 s
   PASS     handoff_busy_limit        142 s
   PASS     released_check              7 s
   PASS     pin_map_busy_limit          7 s
   PASS     signoff_busy_limit-run   2603 s
   PASS     signoff_busy_limit-floorplan, -vt_util, -gray, -clocks, -scan_shift, -xcheck
   PASS     equivalence_busy_limit     28 s
   steps: 12 passed, 0 failed, 0 skipped

51 minutes 24 seconds, largest process 18.2 GB, machine at most 27.9 GB
(the mutant proofs of record 29 ran beside it on one thread). Every figure
equals record 19, and the rows of 1.0 and 1.1 in ``runs/signoff.csv`` came
out unchanged; only the rows of release 2.0 moved, to the figures above.

So every release has passed its whole sign-off and every project step from
one clone: 2.0 and 1.0 in one ``make signoff`` on 0b6a929, and 1.1 on
33f37ef, whose only change to the build is the Makefile's step list. No
single ``make signoff`` of all three on one commit ran to its end here;
record 30 has the first, on 75953db.

Time and memory
---------------

================================= =============================================
figure                            first run, 0b6a929 (2.0 and 1.0)
================================= =============================================
wall time                         2 h 48 min 1 s (10,081 s): builds of all three
                                  releases 22.7 min, hand-offs 6.0 min, 2.0
                                  sign-off command 91.5 min, 1.0 sign-off
                                  command 45.6 min, project steps 2.2 min
largest process                   18.5 GB (maximum resident set)
memory in use on the machine      28.4 GB at most, sampled every 10 s, during
                                  the 2.0 sign-off with CI beside it
jobs                              8 threads for layout, -j 4 (2.0) and -j 12
                                  (1.0) for the sign-off command
================================= =============================================

``signoff run signoff/lnk_port_pod64.toml --release`` has not run on the
clone. A whole run of release 2.0 takes about 90 minutes, the machine runs
one whole sign-off at a time, and the 1.1 part ended 1 hour 20 minutes
before this session had to land. Its result is not known here: the run
would fail at least on the open goal, since nothing may be open under the
release bars.

CI with the new lock
--------------------

A fresh clone of 1ebed7e (the new lock, the new floorplan and the
bench without the tests of record 29) ran ``.ci/run`` with an empty HOME,
beside the release run's sign-off of release 2.0:

.. code-block:: text

   PASS     pod64_ci-flow             328 s
   PASS     pod64_flow_gate             0 s
   PASS     pod64_equivalence          56 s
   PASS     pod64_check_floorplan       4 s
   PASS     pod64_ci-bench            105 s
   PASS     ci-released                 0 s
   PASS     ci-function               252 s
   PASS     ci-eco-bench               35 s
   steps: 8 passed, 0 failed, 0 skipped
   exit 0 wall 780

13 minutes 0 seconds in all. ``ci-released`` left out the flows of 1.0 and
1.1, whose inputs equal the released ones after ``make released_record``.

A second fresh clone, of 8c3426a (with the tests of record 29 and the
Makefile fix), ran ``.ci/run`` alone on the machine: 8 steps passed in 9
minutes 24 seconds (pod64_ci-flow 234 s, pod64_ci-bench 64 s, ci-function
204 s, ci-released left out the 1.0 and 1.1 flows).
