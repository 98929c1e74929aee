Sign-off of both releases from a clean checkout
===============================================

We cloned commit 9c63f57 into an empty folder, linked ``build/`` to an empty
cache folder and ran ``make signoff SIGNOFF_ARGS=--record`` with an empty
HOME, alone on the machine. The target builds release 1.0 to GDS and the
busy-limit ECO on its routed database, then runs the hand-off of both
releases and the sign-off command and project checks on each layout.

Release 1.0
-----------

.. code-block:: text

   SIGNOFF PASS lnk_port: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure equals record 14 (setup +7.3 ps, hold +8.8 ps, power 302.6 mW,
83,523 synthesized cells), and ``runs/signoff.csv`` came out unchanged. The
project steps:

.. code-block:: text

   PASS     handoff                   267 s
   PASS     pin_map                     5 s
   PASS     signoff-run              3180 s
   PASS     signoff-floorplan           3 s
   PASS     signoff-vt_util             3 s
   PASS     signoff-gray               10 s
   PASS     signoff-clocks             10 s
   PASS     signoff-scan_shift          5 s
   PASS     signoff-xcheck              0 s
   PASS     equivalence                31 s
   PASS     pin_map_busy_limit          9 s

Both hand-off manifests name the clean commit (``9c63f57a3d8c``), since the
hand-off now runs before ``--record`` rewrites ``runs/signoff.csv``. The LEF
of release 1.1 is byte for byte the LEF of release 1.0 (``cmp`` in
``make handoff``), and the abstract check of the 1.1 views found 0.8 ps at
most between the model and flat timing.

Release 1.1, first run
----------------------

The sign-off command on ``signoff/lnk_port_busy_limit.toml`` passed every
check that it reached but one: lock, size, structure, bench, design, equiv,
coverage, frozen, placement, LVS, gatesim, grid, rtl, mutants, crossings,
macros, DRC, parasitics, slack, corners, power and IR passed, and

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1436 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_in_valid

The patch had joined its stall detector to the port nets ``fab_in_valid``
and ``fab_out_ready`` ahead of their input buffers, and to the output port
nets behind their output buffers. We stopped the run there. Commit bb5dc04
joins the patch behind the port buffers instead (``port_side`` in
``flow/busy_limit_patch.py``); the records still match the reference on all
24,677 registers, and the rerouted layout meets setup by 7.5 ps and hold by
12.1 ps at the flow's final stage, with 2,224 cells added, 99 resized and
none of 1.0 moved.

Release 1.1, after the fix
--------------------------

The same clone, pulled to bb5dc04, rebuilt the ECO's stages (release 1.0's
inputs are unchanged by content, so its stages stayed) and ran ``make
handoff_busy_limit`` (10 min 35 s) and ``make signoff_busy_limit
SIGNOFF_ARGS=--record`` (59 min 15 s, 55 of them in the sign-off command at
``-j 12``).

.. code-block:: text

   SIGNOFF PASS lnk_port_busy_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_tx_gbps=256.26 bench_rx_gbps=256.08 bench_cycles=26769 bench_timeout_cycles=11
     synth_cells=85549 die_area_um2=76692 cell_area_um2=17224 power_mw=303.45 setup_slack_ns=0.017731
     hold_slack_ns=0.00838

   PASS     pin_map_busy_limit         10 s
   PASS     signoff_busy_limit-run   3336 s
   PASS     signoff_busy_limit-floorplan      8 s
   PASS     signoff_busy_limit-vt_util      8 s
   PASS     signoff_busy_limit-gray     13 s
   PASS     signoff_busy_limit-clocks     15 s
   PASS     signoff_busy_limit-scan_shift      9 s
   PASS     signoff_busy_limit-xcheck      1 s
   PASS     equivalence_busy_limit     40 s

========================================= =============================== ===============================
figure                                    release 1.0                     release 1.1
========================================= =============================== ===============================
setup slack, sign-off                     +7.3 ps                         +17.7 ps
hold slack, sign-off                      +8.8 ps                         +8.4 ps
port skew, sign-off                       24.1 ps                         23.3 ps
static IR drop, VDD / VSS (estimate)      1.40% / 1.12%                   1.40% / 1.12%
power with the workload (estimate)        302.6 mW                        303.4 mW
frozen: ports, pins, order, outline,      n/a                             0 changes each
placement
goals: cells added / removed / resized /  n/a                             2,224 / 1 / 99 / 0 / 4,882
moved / nets rerouted                                                     (bounds 2,800 / 10 / 300 / 0 /
                                                                          6,000)
abstract against flat timing, worst       0.8 ps                          0.8 ps
synthesized cells                         83,523                          85,549
========================================= =============================== ===============================

The hand-off manifest of 1.1 names ``bb5dc045dfaa``, a clean commit. The
sign-off's setup slack is 10 ps better than the flow's final stage gave
(+7.5 ps): repair buffered the new paths, and the release 1.0 path that
bounded the flow's figure lies behind a moved load of the patch. The 1.1
figures are now in ``runs/signoff.csv`` under ``lnk_port_busy_limit``.

Not run here: the whole ``make signoff`` of both releases in one
invocation on bb5dc04. Release 1.0 was signed off in this clone at 9c63f57,
and nothing that its build reads changed up to bb5dc04.

The project's own reports on the layout of bb5dc04, built by ``make
eco_layout`` in the working tree from the same inputs:

============================== ==========================================
check                          result
============================== ==========================================
clock report, core_clk         skew 50.4 ps (SS), 41.6 ps (FF); insertion
                               323.1 ps (SS), 201.5 ps (FF); 21,638
                               registers and 33 SRAMs (354 more than 1.0)
clock report, other clocks     skew at most 20.9 ps, insertion at most
                               150.3 ps (SS)
Gray report                    latest 452.7 ps (SS), 250.4 ps (FF);
                               spread 73.6 ps (SS), 34.5 ps (FF)
SLVT share and utilization     3.1% of 105,032 cells; 66.4%
floorplan check                PASS (12 checks)
flow gate                      PASS (0 faults)
============================== ==========================================
