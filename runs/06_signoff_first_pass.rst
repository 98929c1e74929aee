First full sign-off run
=======================

The whole sign-off command ran on the frozen outline's layout before its
ECO (``build/flow/route.def`` then, with the first DRC-clean grid), with
eight cores. Another engineer's runs filled the memory at the same time, and
the command was killed after 51 minutes, before it had reached the clock,
constraint, routing, goal, fault and record checks. It gave no verdict line.
What it had judged:

.. code-block:: text

   PASS  lock, size, structure, design, coverage, equiv, lvs, placement,
         gatesim, rtl, grid, macros, power, parasitics, corners, drc
   FAIL  electrical   slew/func/SS: 9 pins over; worst _116940_/B1 0.381 ns (at most 0.32)
   FAIL  slack        hold/shift/FF: -0.002507 ns, fab_in_data[218] to
                      u_tx_core.u_inject.in_flit[218]; 1 of 51540 endpoints miss
   FAIL  ir           drop/VDD: 7.4017 % (at most 2), drop/VSS: 11.56 % (at most 2),
                      at the slot-metadata SRAMs on the east edge
   FAIL  mutants      25 of 30 caught (at least 26)
   note  rtl          190 of 76961 compare points rest on 20000 random cycles
                      (the egress CRC registers)

The fixes that followed:

- slew: the nets driven by scan_mode's reset-gating inverter are held by
  case analysis in both modes, so repair had skipped them; the ECO now runs
  one design repair with the holds lifted (record 05);
- hold: the ECO stage, with a hold margin of 12 ps, since one shift-mode end
  read 6 ps worse after a full extraction than in the ECO's estimate;
- IR: a denser top mesh alone (M8/M9 straps 1.8 um at a 5.6 um pitch, pads of
  16 um as feed points) gave 3.43% and 3.28%; adding M6/M7 straps at 5.4 um
  for the east-edge SRAMs gave 1.92% and 1.82%;
- mutants: a bench case for a late accept of the latest offer after the head
  moved (record 04).

Record 07 is the sign-off run on the layout with these fixes.
