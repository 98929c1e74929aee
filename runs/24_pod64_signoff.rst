Sign-off runs of release 2.0 and the released checksums
=======================================================

Fit on one level
----------------

The plan feared that release 2.0 would not fit the sign-off command on one
level on this machine (design review D5). The first routed layout (112,691
synthesized cells, 127,117 placed standard cells, core 244.03 x 341.82 um)
was copied into a clean clone and signed off whole, alone among the sign-off
runs but beside layout runs and simulations:

.. code-block:: text

   signoff run signoff/lnk_port_pod64.toml -j 4 --out build/signoff/fit
   SIGNOFF FAIL lnk_port_pod64 (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim,
     power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

======================================== =========================================
figure                                   value
======================================== =========================================
wall time                                93 min 17 s (5,598 s), 4 jobs
largest process (maximum resident set)   19.6 GB, the sign-off command itself
memory in use on the machine             30.0 GB at most, 6.7 GB before the start,
                                         sampled every 10 s with the other runs
======================================== =========================================

Every check ran to its end. The failures were not the layout's: that clone
held a bench that was still being written and the RTL before the two faults
of record 23 were mended, so three runs failed, and bench, coverage,
mutants, gatesim, power and ir (whose workload run failed on the netlist)
and goals (no throughput figure) followed. The record check wanted a row of
``runs/signoff.csv``. equiv, rtl, structure, crossings, placement, grid,
lvs, drc, routing, slack, clocks, electrical, sdc, constrained and exceptions
passed, so the command fits on one level here and release 2.0 stays flat.
The first attempt on that layout stopped at once in rtl, structure,
crossings and equiv, because a spare tie net had the name of its tie cell;
the spare script now names the nets apart.

Released checksums (D3)
-----------------------

``scripts/release_sums.py`` wrote ``signoff/released.md5``: the md5 of the
final netlists and DEFs of releases 1.0 and 1.1, which three builds had
given alike (the main build, the clean clone of record 19 and the CI clone of
record 20), and of the 70 committed files that build them. ``make
released_check`` compares the built files and is a step of ``make signoff``;
``make released_inputs`` compares the inputs and lets CI leave out the 1.0
and 1.1 flows.

* A fresh clone of 0eba2ab, where the layout scripts of 1.0 first took
  their values through ``setting``, rebuilt both releases in 10 min 40 s at
  8 threads and gave all four sums.
* The same clone with the hold margin of ``flow/eco.tcl`` at 13 ps instead of
  12 failed the check on all four files (45 hold buffers against 29), and
  gave all four again once the margin was restored.
* ``make released_cases``: the untouched set passes, and eight bad inputs
  (a resized cell, a moved cell, a missing DEF, an edited sum, a changed
  input, other tool versions, and a record over a flipped cell or a stale
  stage) each fail with their text.
* After the synthesis script gained ``SYNTH_EXTRA_DONT_USE`` and the ECO's
  design-file writer changed, a rebuild of 5845e76 resynthesized both
  releases to byte-identical netlists, no layout stage ran again, and
  ``released_record`` wrote the new input sums (commit c812d3f).

Whole sign-off of the layout of record
--------------------------------------

The layout of record (RTL 5845e76, record 22) was copied into a clean clone
of ac8c183 and signed off whole with ``--record``; CI (record 25) and the
hand-off ran beside it.

.. code-block:: text

   signoff run signoff/lnk_port_pod64.toml -j 6 --record --out build/signoff/lnk_port_pod64
   FAIL  bench        19 of 20 items passed
         fail run/test=stall+round_trip,seed=5: round trip: 114.38 Gb/s sent and 256.08 Gb/s received
         with a round trip of 1233.0 ns, 256 each way required
   ERROR coverage, mutants: run test=stall+round_trip,seed=5 does not pass
   FAIL  gatesim      22 of 24 items passed (the same run on both netlists, 140.13 Gb/s sent)
   PASS  slack        45 of 45   setup/func/SS 0.001634 ns, g_bank[2].u_data_low rd_out[107] to rd_data[107]
   PASS  clocks       40 of 40   port_skew/func/SS/core_clk 0.01881 ns (at most 0.037)
   FAIL  ir           1 of 2     drop/VDD 2.0936 % (at most 2), 14.7 mV at g_bank[5].u_meta.u_macro
                                 (238.324, 64.368); drop/VSS 1.3607 %
   PASS  power        8 of 8     314.9 mW on the workload, TT
   PASS  drc, lvs, routing, equiv, rtl, structure, crossings, constrained, exceptions, sdc, electrical,
         corners, parasitics, grid, placement, macros, rebuilt, goals, size, design, lock
   SIGNOFF FAIL lnk_port_pod64 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, ir;
     not applicable: frozen, antenna, levels, faults, record

================================ ==============================================
figure                           value
================================ ==============================================
wall time                        103 min 0 s (6,180 s), 6 jobs
largest process                  17.9 GB, the sign-off command itself
memory in use on the machine     29.9 GB at most with CI beside it, 0.9 GB
                                 before the start
setup, hold (sign-off)           +1.6 ps, +11.1 ps
synthesized cells                102,768 by the sign-off command's count
die, core, cells                 82,871 um2, 81,614 um2, 20,971 um2
timed endpoints                  124,376
================================ ==============================================

The pending list holds every failure with its figure. bench, coverage,
mutants and gatesim all come from the one run at the round-trip bound
(record 23), and ir from one SRAM on the east edge. The sign-off command's
clock check passes, with its own skew figures, while the project's clock
report fails on core_clk (record 22). The structure check found nothing
among the spare cells: no undriven pin, no constant output and no unread
input beyond the 33 of release 1.0's list. constrained found every register
clock pin clocked, the spare flops among them, and slack reports the minimum
pulse width at ``spare002_flop0/CLK`` with 297 ps in hand. The run wrote 17
figures of ``lnk_port_pod64`` into ``runs/signoff.csv``.

Mutants and coverage without the round_trip test
------------------------------------------------

Because the round_trip run fails, the sign-off command cannot run mutants or
coverage on the configuration. A copy of the design file with the run
reduced to ``+test=stall +seed=5`` and a copy of the configuration pointing
at it, both under ``build/``, gave (``--only lock,design,bench,mutants,
coverage``, 11 min 18 s at 4 jobs):

=================== ============ ===================================
figure              release 2.0  release 1.0 (records 09, 14) locked bar
=================== ============ ============================= ============
mutants, all        27 of 30     28 of 30                      85% (26)
mutants, control    19 of 20     20 of 20                      70% (14)
lines               99.11%       98.95%                        90%
branches            98.34%       98.25%                        90%
=================== ============ ============================= ============

An earlier version of this table gave 26 of 30 and 16 of 20 as "the bar of
release 1.0". Those were release 1.0's figures at its RTL freeze (record
04), before the tests of record 09. The locked bars are 85% and 70% of the
mutants, and release 1.0 signed off with 28 of 30 and 20 of 20, as the README
gives.

Survivors: 5 (ack count of 1 against 0 on the commit-clear path), 15 (lost
reset of the flit check's register block) and 26 (lost reset of the dedup
session) as in release 1.1, and 92 (an injection's sync offer never loads
``offer_seq``), which hits one of 64 entries. 109 was proved equivalent and
replaced. These are scratch figures, not the sign-off command's.

Hand-off
--------

``make pod64_handoff`` wrote the LEF, the four timing models and the SDC by
mode into ``build/handoff_pod64``, and the abstract check passed in every
mode and corner: the wrapper's port slacks agree with flat timing within
0.7 ps. It stopped at the clock report of core_clk, so the GDS, netlist,
SPEF and manifest were not copied (``signoff/pending``).
