Whole sign-off run on the final layout
======================================

The whole sign-off command ran alone on the final layout of record 07, with
``--record`` and fourteen cores, in 52 minutes:

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, crossings, equiv,
         lvs, mutants, gatesim, grid, placement, rtl, power, drc, macros, ir,
         parasitics, electrical, slack, corners, exceptions, constrained,
         clocks, sdc, routing, goals
   N/A   frozen, antenna, rebuilt, levels, faults
   FAIL  record       nothing fails under the pending row lnk_port:record: remove the row
   SIGNOFF FAIL lnk_port (not signed off): 28 passed; failed: record
   figures: bench_tx_gbps=256.26 bench_rx_gbps=256.08 bench_timeout_cycles=11
            synth_cells=83222 die_area_um2=76692 core_area_um2=75484
            cell_area_um2=16872 power_mw=302.36 setup_slack_ns=0.011645
            hold_slack_ns=0.010238

The one failure was the project's own pending row for the record check,
which this run made obsolete by writing ``runs/signoff.csv``. The row is
removed and the figures file is committed with this record. No whole run has
been repeated since, so the verdict SIGNOFF PASS is not yet recorded.
