Continuous integration end to end
=================================

We ran ``.ci/run`` once on a fresh clone of commit c5f0dd9, with an empty
``build/``, an empty ``HOME`` and a bare environment (only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set). It passed in 21 minutes
10 seconds of wall time, with a peak of 5.1 GB in one process. Other jobs ran
on the machine at the same time, so the steps may be a little slower than on
an idle host.

.. code-block:: text

   PASS     ci-flow                   374 s
   PASS     flow_gate                   0 s
   PASS     equivalence                37 s
   PASS     ci-function               540 s
   PASS     ci-early                  316 s
   PASS     check_floorplan             3 s

============================= ======== =============================================================
step                          wall (s) what it runs
============================= ======== =============================================================
ci-flow                       374      synthesis, floorplan to routing, ECO and final timing (8 threads)
flow_gate                     0        the gate on the flow's logs and reports
equivalence                   37       the two-step proof of the final netlist against the RTL
ci-function                   540      sign-off lock, design, bench, mutants and coverage
ci-early                      316      sign-off early run on the placed DEF
check_floorplan               3        the floorplan and scan check on the placed layout
total                         1,270
============================= ======== =============================================================

The flow through detailed routing takes six minutes, so CI stays under the
30 minutes that we aim at. The commit ran the bench with eleven runs and
before the new clock tree and grid. Later commits add the twelfth bench run,
which adds a few seconds to each mutant, and change the layout but not the
steps.

What CI leaves out
------------------

- The whole sign-off command (about an hour and 36 GB), the GDS and the deck
  checks. ``make signoff`` runs these.
- The hand-off build, the abstract check and their bad inputs
  (``make handoff``, ``make abstract_cases``), and the bad inputs of the other
  own checks (``make check_cases``, ``make flow_gate_cases``,
  ``make equivalence_cases``, ``make pin_map_cases``).
- The protocol models (``make model``), which need the rumur package.

Second run, on the release
--------------------------

We repeated the run the same way on commit bd31d29, which holds release 1.0,
with the machine otherwise idle. It passed in 14 minutes 33 seconds, with a
peak of 5.3 GB in one process:

.. code-block:: text

   PASS     ci-flow                   270 s
   PASS     flow_gate                   0 s
   PASS     equivalence                26 s
   PASS     ci-function               274 s
   PASS     ci-early                  301 s
   PASS     check_floorplan             2 s

The first run was slower mostly in ci-function (540 s against 274 s), while
other jobs shared the cores.
