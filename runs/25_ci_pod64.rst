CI with release 2.0
===================

We cloned commit df81324 into an empty folder, linked ``build/`` to an
empty cache folder and ran ``.ci/run`` with only PATH and FLOW_HOME in the
environment (no HOME). The whole sign-off run of record 24 was running on
the machine at the same time, at 6 jobs.

CI now starts with release 2.0: its flow through detailed routing, the ECO
and final timing, the gate on its logs, its two-step proof, its floorplan and
scan check and its bench. ``ci-released`` then compares the inputs of
releases 1.0 and 1.1 with ``signoff/released.md5``; they were equal, so it
left out their flows and checks and said why. The sign-off groups of 1.0
that need only the sources and the bench of 1.1 always run.

.. code-block:: text

   PASS     pod64_ci-flow             368 s
   PASS     pod64_flow_gate             0 s
   PASS     pod64_equivalence          48 s
   PASS     pod64_check_floorplan       4 s
   PASS     pod64_ci-bench             86 s
   PASS     ci-released                 0 s
   PASS     ci-function               244 s
   PASS     ci-eco-bench               43 s
   steps: 8 passed, 0 failed, 0 skipped
   EXIT 0 WALL 794

   ci-released: skipped ci-flow +flow_gate +equivalence +ci-early +check_floorplan +ci-eco
     +flow_gate_busy_limit +equivalence_busy_limit +released_check, because the inputs of 1.0 and 1.1
     equal those of signoff/released.md5

The whole run took 13 min 14 s. The bench of release 2.0 ends as
``SIGNOFF PARTIAL`` with bench open: its round_trip run fails as the
pending list says, and every other run passes. The clone's final DEF and
netlist of release 2.0 equal those of the layout of record byte for byte.

The run before it, on ac8c183 without the pending rows, failed only in
``pod64_ci-bench`` on that run (14 min 33 s). When the inputs of 1.0 and 1.1
differ from the released ones, ``ci-released`` runs their flows too, with
``released_check`` last; that path was not timed here, and record 20 gives
23 min 55 s for it alone.

CI ran again on 0076246, after the pending list, records and documents of
this pass had landed, alone on the machine: the same eight steps passed in 15
min 36 s (pod64_ci-flow 435 s, ci-function 307 s), with ``ci-released``
again leaving out the flows of 1.0 and 1.1.
