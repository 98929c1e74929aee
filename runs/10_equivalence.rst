Equivalence of the routed netlist
=================================

The equivalence checker gave no answer (exit 2) on the routed netlist of
record 08 against the RTL. It ran out of time after 1,609 s at 8 threads and
3.3 GB, and reported that it found no relation between the registers. The
synthesized netlist was proved against the RTL with the same job in 34 s.

The layout of record 08 was built from the RTL before the ``give_up``
change in ``lnk_dest_table`` and ``lnk_resend``. We synthesized that RTL
again in a folder of our own and got the floorplan's input netlist byte
for byte (the checksum in ``floorplan.sum`` matches), together with its
synthesis stages. Every run below uses this pair, 4 threads and a budget of
600 s unless the table says otherwise. The report lines of each run are kept
in ``tools/equivalence_runs.txt``.

Direct proof against the RTL
----------------------------

Without the synthesis stages as hints the job still gave no answer when the
1,500 s budget ran out. To find which layout step breaks the search, we
proved netlists written from the earlier databases:

- The netlist after scan stitching, before any clock tree or repair, gave no
  answer (591 s).
- The synthesized netlist with only the flop swap done by text (every DFFHQN
  replaced by the SDFH of the same drive, scan enable on ``scan_en``, scan
  input at 0) gave no answer as well (571 s), and so did the same netlist
  with the scan enable tied to 0 (582 s).

The scan swap alone is therefore enough, and buffers, clock trees, repair
and the ECO play no part. Polarity is not the cause, because both flops keep
the complement of D as their state in the Liberty model. On a test design of
16 flops the same swap was proved at once, so the scan flop model is read
correctly. The search for related registers does not scale to 24,089 flops
whose next state is a mux of D and the scan input.

The hints do not help here. Even on the synthesized netlist the checker
reports two points undecided at the first cycle, both in the request
synchronizer of the APB registers (``u_apb_regs.u_request_sync``, which has
no reset), so the pass of the synthesized netlist comes from the search
itself. We tried the options that relate to this:

- Letting a register pair with its complement is accepted only when the
  registers are paired one to one by name. The reference holds unnamed word
  registers, so it cannot be used against the RTL.
- Treating unreset registers as equal in both designs is accepted only in a
  mode that takes every x of the RTL strictly. The reference holds x values
  (three findings), so we did not follow it.
- Letting unreset registers take any value after the reset gave no answer on
  the swapped netlist (568 s). On the synthesized netlist it passed (68 s),
  and the two hint points stayed open.

Two-step proof
--------------

The layout keeps every flop name. The synthesized and routed netlists hold
the same 24,425 flops and clock gates, and no name differs. The proof is
therefore a chain of two steps, and ``make equivalence`` passes only when
both pass:

1. ``equivalence_synth`` proves the synthesized netlist against the RTL with
   the job that already passed, guided by the synthesis stages.
2. ``equivalence_layout`` proves the routed netlist against the synthesized
   netlist with the registers paired one to one by name. Each pair must agree
   on its next state from every state, and every output must agree.

Both steps hold ``scan_en`` and ``scan_mode`` at 0 and remove ``scan_out``
from both sides. The second step shows that the two netlists compute the same
next state and outputs from any state, and the first that the synthesized
netlist acts as the RTL after reset, so the routed netlist does too. The
second step runs only when the floorplan's checksum file names the
synthesized netlist, because the registers pair only with that netlist. With
the netlist synthesized after the ``give_up`` change it stops before the
check and names the file.

Both steps passed on the layout of record 08:

============================================ ======== ====== =======
step                                         result   wall   memory
============================================ ======== ====== =======
reference written from the RTL               done     1 s
synthesized netlist against the RTL          exit 0   43 s   2.5 GB
routed netlist against synthesized netlist   exit 0   7 s    0.8 GB
``make equivalence`` as a whole              exit 0   51 s
============================================ ======== ====== =======

The second step compared all 53,412 points (559 outputs, 49,420 register
pins and 3,433 macro pins).

``make equivalence_cases`` edits a copy of the routed netlist and runs the
whole chain. Both cases end as not equivalent (exit 1), with the second step
proving the difference:

================= ============================================ =============================================
case              edit                                         first difference
================= ============================================ =============================================
inverted_gate     the first NAND2x1 becomes an AND2x2          data of ``u_tx_core.u_table.next_seq[27]``
scan_enable_high  the first scan flop's scan enable is tied    data of ``g_lane[0].u_lane_rx.candidate``
                  high
================= ============================================ =============================================

The layout rebuilt after the ``give_up`` change passed both steps too,
against the RTL with that change. There ``make equivalence`` took 38 s at 4
threads, and at 8 threads the first step took 30 s and 2.8 GB. Both cases were caught on that layout as well.

Attempts
--------

======= ============================== ======================================= ========== ========
attempt netlist                        method                                  result     time
======= ============================== ======================================= ========== ========
1a      routed (record 08)             against the RTL, stages as hints,       exit 2     1,609 s
                                       8 threads, budget 1,800 s
1b      routed                         against the RTL, no hints,              exit 2     1,501 s
                                       budget 1,500 s
1c      after scan stitching           against the RTL, hints                  exit 2     591 s
1d      synthesized, flops swapped     against the RTL, hints                  exit 2     571 s
1e      as 1d, scan enable tied to 0   against the RTL, hints                  exit 2     582 s
1f      as 1d                          a register may hold the complement      exit 4     0 s
1g      synthesized                    unreset registers equal in both         exit 4     0 s
1h      as 1d                          unreset registers free after reset      exit 2     568 s
ref.    synthesized                    against the RTL, hints                  exit 0     34 s
2       routed (record 08)             chain of steps 1 and 2 above            exit 0     51 s
2       routed, after ``give_up``      chain of steps 1 and 2 above            exit 0     38 s
======= ============================== ======================================= ========== ========

Not covered
-----------

- Scan mode is not proved, since both steps hold the scan inputs at 0. The
  scan shift simulation covers the chains.
- Glitches on clocks and resets and the clock crossings are not looked at,
  as before. The sign-off crossing check covers the crossings.
- A proof by units at the cluster boundaries was not needed and was not run.
- The chain needs the synthesized netlist and stages of the run that the
  layout was built from. The flow in CI builds both, and a layout made from
  another netlist stops the second step.
