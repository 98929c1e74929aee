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
inputs are unchanged, so its stages stayed) and ran ``make handoff_busy_limit``
and ``make signoff_busy_limit SIGNOFF_ARGS=--record``. That run had not
finished when this record was written.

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
