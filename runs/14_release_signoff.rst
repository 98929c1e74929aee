Release sign-off from a clean checkout
======================================

We cloned commit 7eb974a into an empty folder, with no ``build/``, and ran
``make signoff SIGNOFF_ARGS="--record -j 12"`` alone on the machine. The flow
ran from synthesis to GDS, then the whole sign-off command with ``--record``,
then every project step. It took 55 minutes 46 seconds, 47 of them in the
sign-off command. The verdict:

.. code-block:: text

   SIGNOFF PASS lnk_port: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_tx_gbps=256.26 bench_rx_gbps=256.08 bench_cycles=26769 bench_timeout_cycles=11
            synth_cells=83523 die_area_um2=76692 core_area_um2=75484 cell_area_um2=16926
            wire_length_um=1.1691e+06 power_mw=302.58 period_ns=0.74 setup_slack_ns=0.007323
            hold_slack_ns=0.008827 timed_endpoints=1.0468e+05 exceptions=24 excepted_endpoints=1828
            max_delays_ns=0.5

and the project steps:

.. code-block:: text

   PASS     signoff-run              2814 s
   PASS     signoff-floorplan           3 s
   PASS     signoff-vt_util             2 s
   PASS     signoff-gray                8 s
   PASS     signoff-clocks              9 s
   PASS     signoff-scan_shift          5 s
   PASS     signoff-xcheck              0 s
   PASS     equivalence                26 s
   PASS     handoff                    71 s
   PASS     pin_map                     5 s
   steps: 10 passed, 0 failed, 0 skipped

The 29 checks that passed are lock, rebuilt, size, structure, design, bench,
placement, coverage, crossings, equiv, mutants, grid, gatesim, rtl, drc, lvs,
macros, parasitics, electrical, slack, corners, power, ir, constrained,
exceptions, clocks, sdc, routing and goals. The record check had nothing to
compare, because ``--record`` wrote ``runs/signoff.csv``, which is committed
with this record. The clone's layout was byte-equal to the one built in the
working checkout from the same commit (the same checksum of ``eco.def``), and
the committed views equalled the rebuilt ones (rebuilt, 5 of 5).

Changes since record 08
-----------------------

- The RTL fails a dead destination at RETRY_LIMIT 15 (``lnk_dest_table``
  and ``lnk_resend``). The synthesized netlist has 83,523 cells, against
  83,222.
- The clock stage leaves the SRAM clock pins to the tree builder, with
  leaves of at most 32 pins (record 11).
- The M5 power straps are every 5.4 um, not 10.8 um. With the new clock tree
  and the old grid, a partial sign-off run read 2.03% of static drop on VSS
  at (148.2, 285.1) um, in a row between two of the receive buffer's SRAMs.
  Two root buffers of gated clock trees (BUFx16f) stood at the far end of
  that row, which reaches the grid only through the M5 straps that cross it.
  With the straps every 5.4 um, no row end lies more than 2.7 um from one.
- The bench has a twelfth run (record 09). Equivalence is a chain of two
  proofs (record 10), and ``make signoff`` also builds the hand-off set and
  checks the pin map.

================================= ================== ==================
figure                            record 08          record 14
================================= ================== ==================
verdict                           FAIL (record row)  PASS
setup slack, sign-off (func SS)   +11.6 ps           +7.3 ps
hold slack, sign-off (worst)      +10.2 ps           +8.8 ps (shift FF)
static IR drop, VDD / VSS         1.92% / 1.82%      1.40% / 1.12%
power (estimate)                  302.4 mW           302.6 mW
core_clk skew SS / FF, own report 58.9 / 39.9 ps     50.4 / 41.6 ps
core_clk insertion SS             325.1 ps           323.1 ps
clock skew, sign-off              38.7 ps            36.5 ps
port skew, sign-off               24.9 ps            24.1 ps
cells after routing               102,439            102,809
cell area                         16,872 um2         16,926 um2
utilization                       65.9%              66.0%
mutants, all / control            26 of 30, 16 of 20 28 of 30, 20 of 20
routed netlist equivalence        no answer          proved (two steps)
================================= ================== ==================

Timing, power and IR figures rest in part on the SRAMs' typical-only timing
view and on the macro power that the requirements state, so they are
estimates. The sign-off command says so in its notes.

Flow against sign-off
---------------------

The flow's final stage read setup +5.2 ps (functional, SS) and a worst hold
of +12.1 ps (functional and shift, FF). Sign-off read +7.3 ps and +8.8 ps
(shift, FF). Setup agrees within 2.1 ps and hold within 3.3 ps. Sign-off
extracts the layout again and times each mode and corner in a session of its
own, and it also times a TT corner; the flow reads its own SPEF with both
corners in one session. We did not trace the hold difference path by path.

Reports of the released layout
------------------------------

``make handoff`` wrote the Gray and clock reports committed beside this
record (``lnk_port_gray_report_ss.rpt``, ``_ff``, ``lnk_port_clock_report_ss.rpt``,
``_ff``). Every Gray bit arrives within 452.7 ps of its source clock edge at
the root (SS; 250.4 ps at FF), the longest flop-to-synchronizer path is
156.7 ps (71.8 ps at FF), and the widest spread is 73.6 ps (34.5 ps at FF),
against 500 ps and 120 ps. Skew and insertion per domain:

========= ============== ============== ==================
domain    SS skew / ins. FF skew / ins. limit
========= ============== ============== ==================
core_clk  50.4 / 323.1   41.6 / 201.5   60 / 380 ps
rx_clk0   14.0 / 150.3   10.2 / 88.5
rx_clk1   17.0 / 140.4   12.0 / 84.5
rx_clk2   20.4 / 136.7   12.5 / 80.7
rx_clk3   20.9 / 135.1   11.8 / 79.6
apb_clk   5.0 / 111.2    3.1 / 62.7
========= ============== ============== ==================

The abstract check compared 2,256 port slacks in each mode and corner, and the
largest difference was 0.8 ps (setup, ``phy_tx_data[240]`` in functional SS
and ``scan_out[5]`` in shift SS) against a tolerance of 2 ps.

What failed or was not checked
------------------------------

- The hand-off manifest names the commit as dirty, because ``--record``
  rewrote ``runs/signoff.csv`` in the clone before the hand-off step.
- core_clk skew keeps 9.6 ps of margin at SS by the project's clock report,
  just under the 10 ps aimed at (record 11).
- The sign-off's [[fault]] list is empty, so its faults check had nothing to
  judge, and ASAP7 has no antenna rules.
- Two mutants of the draw over all modules survive, as argued in record 09.
