Sign-off of the layout with the IR grid and the ECO
===================================================

The layout of record 05 was rebuilt with the strengthened power grid (M6/M7
straps at 5.4 um, M8/M9 straps of 1.8 um at 5.6 um, pads of 16 um as feed
points) and the ECO with its slew repair of the test-mode nets and a 12 ps
hold margin. Routing and the ECO left no router DRC violation. The flow's own
extracted timing:

.. code-block:: text

   func  slow  setup wns      4.7 ps, tns        0.0 ps, hold wns     39.7 ps
   func  fast  setup wns    147.4 ps, tns        0.0 ps, hold wns     13.3 ps
   shift slow  setup wns    195.1 ps, tns        0.0 ps, hold wns     24.3 ps
   shift fast  setup wns    357.0 ps, tns        0.0 ps, hold wns      5.6 ps

The sign-off command then ran the layout, timing and deck groups with the
crossings, goals and record checks (``--only``, twelve cores, 46 minutes):

.. code-block:: text

   PASS  placement, crossings, lvs, grid, drc, power, macros, ir, electrical,
         parasitics, slack, corners, constrained, exceptions, clocks, sdc, routing
   N/A   antenna      the kit has no antenna rules
   ERROR goals        this run measured no figure bench_tx_gbps (the bench was not in --only)
   ERROR record       runs/signoff.csv has no row for lnk_port
   figures: die_area_um2=76692 core_area_um2=75484 cell_area_um2=16872
            power_mw=302.36 setup_slack_ns=0.011645 hold_slack_ns=0.010238

IR drop read 1.92% on VDD and 1.82% on VSS. The SRAMs have only a typical
timing view and no power model beyond the figures that the requirements give,
so power and IR are estimates.

The project's own checks on the same layout all passed: floorplan and scan
(13 chains: 8 of 2,654 flops in core_clk, 4 of 694, 1 of 81), SLVT 3.0% of
102,439 cells, utilization 65.9%, aspect 1.396 (die) and 1.400 (core), Gray
pointer delay at most 180.7 ps and spread at most 55.7 ps (lane 0 write
pointer at SS), clock skew at most 58.9 ps (core_clk at SS) and insertion
at most 325.1 ps, the scan shift simulation through every chain, and the
four-state reset check.

The function and logic groups were judged in record 06 on the layout before
the ECO, and the bench, coverage and mutants again on the frozen RTL (record
04). No single whole run has yet judged every group on one layout, which
SIGNOFF PASS needs.
