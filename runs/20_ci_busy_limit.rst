CI with the busy-limit ECO
==========================

We cloned commit 3f9ea4f into an empty folder, linked ``build/`` to an empty
cache folder and ran ``.ci/run`` with an empty environment (no HOME), alone
on the machine. CI now adds four steps for release 1.1 after those of
release 1.0: the ECO through repair and final timing with the bad patches
that its check must catch (``ci-eco``), the gate on its logs, its two-step
proof and its bench.

.. code-block:: text

   PASS     ci-flow                   291 s
   PASS     flow_gate                   0 s
   PASS     equivalence                32 s
   PASS     ci-function               307 s
   PASS     ci-early                  319 s
   PASS     check_floorplan             3 s
   PASS     ci-eco                    370 s
   PASS     flow_gate_busy_limit        0 s
   PASS     equivalence_busy_limit     40 s
   PASS     ci-eco-bench               73 s
   steps: 10 passed, 0 failed, 0 skipped
   EXIT 0 WALL 1435

The whole run took 23 min 55 s, against 14 min 33 s for release 1.0 alone
(record 13); the ECO's steps added 8 min 3 s. The ECO's bench ran its twelve
runs in 70 s (``signoff run --only lock,design,bench``, all 20 items pass),
and its proof found the routed ECO netlist equal to the patched RTL in both
steps.

Not run in CI: mutants and coverage of the 1.1 bench (record 17 and the
sign-off run of record 19 have them), and the sign-off of the ECO's layout.
