Layouts of releases 1.0 and 1.1 with the seven mends, and the sign-off runs
===========================================================================

The seven mends of record 34 change the RTL of all three releases. Release
2.0 was laid out again in record 34. This record lays out releases 1.0 and
1.1 again, on their frozen outline, runs the project's checks on all three,
renews ``signoff/released.md5``, and runs the sign-off command. Layout stages
ran at 8 threads.

Releases 1.0 and 1.1
--------------------

Both releases now take every pin from the committed LEF
(``flow/pins_released.tcl``); their LEFs equal ``views/lnk_port.lef``, so a
chip placed against release 1.0 stays valid. Release 1.1 is synthesized from
its patched RTL and laid out by release 1.0's stages (record 35).

Release 1.0's flow first ended 23.5 ps short at SS. The shared ECO's
estimate read -0.1 ps, but the net between two of its inverters on the read
path of a retransmit SRAM, 39 um apart, was routed over 410 um, up to M7 and
around the SRAMs. A second ECO round for release 1.0 (``flow/eco_setup.tcl``)
routes again every net whose wire is over four times the half-perimeter of
its pins and 50 um longer (9 nets), extracts the layout, and repairs setup
and hold:

============================ ============== ============== ==============
final stage, func SS / FF    shared ECO     second round,  second round,
                                            margin 20 ps   margin 30 ps
============================ ============== ============== ==============
setup at SS                  -23.5 ps       -0.0 ps        +1.8 ps
hold at FF                   +8.5 ps        +12.2 ps       +12.2 ps
============================ ============== ============== ==============

With a margin of 20 ps the worst path was the dedup range check of record
34 (``e2_offset`` to the context), about 22 cells deep.

Release 1.1's slack and electrical checks, run alone on its first layout,
failed ``electrical:port_buffers``: timing repair before the clock tree had
taken out the buffer behind ``rx_rst_n3``, so the port met its two
synchronizer flops directly, as on release 2.0 in record 32. Release 1.1's
ECO now ends with a round of port buffers (``flow/eco_busy_limit.tcl``),
which put one back and routed 2 nets again; its flow figures did not move.

====================================== ======================= =======================
figure                                 release 1.0             release 1.1
====================================== ======================= =======================
synthesized cells (registers)          88,801 (24,811)         93,733 (25,165)
routed cells, SLVT share               110,022, 7.3%           113,665, 5.3%
utilization                            67.0%                   67.3%
flow final, func SS setup / FF hold    +1.8 / +12.2 ps         +12.9 / +12.1 ps
flow final, shift SS setup / FF hold   +183.4 / +12.2 ps       +178.8 / +12.1 ps
Gray, latest at SS / FF                478.7 / 258.8 ps        475.7 / 261.4 ps
Gray, widest spread at SS / FF         63.8 / 27.2 ps          73.7 / 30.1 ps
core_clk skew SS / FF, insertion SS    49.5 / 41.3, 329.5 ps   36.8 / 27.7, 332.2 ps
other clocks, skew / insertion at SS   at most 20.1 / 149.5 ps at most 16.8 / 159.8 ps
two-step equivalence                   pass                    pass
====================================== ======================= =======================

The flow gate, the pin map, the floorplan and scan check, the Vt share, the
Gray and clock reports, the scan shift and the four-state reset check pass
on both. Release 1.1's hand-off passes, with its LEF equal to the committed
one. Release 1.0's hand-off fails its abstract check at one port:
``phy_tx_ready`` setup reads 68.1 ps in the timing model against 63.0 ps in
flat timing (func slow) and 3.0 ps apart in shift slow, against 2 ps; the
other 2,255 port slacks of each mode and corner are within 2 ps. It is listed
in ``signoff/pending`` and not yet analysed.

``make released_record NEW_RELEASE=1`` renewed ``signoff/released.md5`` with
the final netlists and DEFs of both layouts, and ``make released_check``
passes on them.

Sign-off
--------

Release 2.0's whole sign-off ran on a clone of 20dae0a with the layout of
record 34 copied in (``make pod64_signoff-run SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record``), beside the layouts and checks of releases 1.0 and
1.1 and two CI runs. Release 2.0's patched sources are the same at the
landing commit, and CI's flow on a fresh clone of aa33fce rebuilt the same
routed DEF and final netlist (equal md5). Its verdict and figures:

============== ======== ========== =====================================================
check          verdict  time (s)   figures and notes
============== ======== ========== =====================================================
lock, rebuilt  PASS     0, 8       the committed views equal the built ones
size, design   PASS     85, 86
structure      PASS     152
bench          PASS     208        20 of 20; round_trip one way 251.38 Gb/s
coverage       PASS     412
placement      PASS     459
equiv          PASS     463
gatesim        PASS     1,582      24 of 24
mutants        PASS     1,779      27 of 30 and 20 of 20; survivors 6, 17 and 27
rtl            PASS     1,983
grid           PASS     2,906
drc            PASS     4,043
power          PASS     5,368      357.0 mW with the workload (estimate)
lvs            PASS     5,807
electrical     PASS     6,842
slack          PASS     6,863      setup +15.8 ps (func SS), hold +11.5 ps (FF)
corners        PASS     6,864
ir             PASS     7,138      VDD 1.27% (8.86 mV), VSS 1.51% (10.6 mV)
crossings      PASS     11,135
sdc            ERROR    14,896     the functional SS timing audit had not finished after
                                   60 minutes (patience 3)
exceptions     ERROR    14,896     the same audit
constrained    ERROR    14,896     the same audit
clocks         ERROR    14,896     the same audit; no port skew figure
macros         PASS     15,031
routing        PASS     15,516
goals          OPEN     0          bench_round_trip_tx_gbps 251.38 against 256, listed
============== ======== ========== =====================================================

``SIGNOFF FAIL lnk_port_pod64 (not signed off): 24 passed; failed: clocks, sdc,
constrained, exceptions; open: goals; not applicable: frozen, antenna, levels,
faults, record``. The run took 4 h 19 min. The shift-mode SS audit finished
in about 57 minutes; the functional one, with the larger netlist of the mends,
took about 61 before the command stopped it, so the four checks that read it
did not report, and a check that cannot report fails. The configuration now
sets ``patience = 5``, which gives each tool five times its time-out; those
four checks have not been run with it. ``runs/signoff.csv`` holds this run's
figures of release 2.0 (``--record``); its rows of releases 1.0 and 1.1 are
still those of their signed-off layouts (records 19 and 30).

Releases 1.0 and 1.1 did not get a whole sign-off run on these layouts: the
session's time went to release 2.0's, which runs its timing audits one at a
time, and only one whole sign-off runs at a time. Their slack and
electrical checks ran alone (``signoff run ... --only slack,electrical -j
4``):

======================== ======================== ========================
check                    release 1.0              release 1.1
======================== ======================== ========================
slack                    PASS, setup +7.2 ps,     PASS, setup +16.9 ps,
                         hold +8.4 ps             hold +10.7 ps
electrical               PASS, 13 of 13           PASS, 13 of 13 after the
                                                  port-buffer round; FAIL
                                                  on port_buffers before
======================== ======================== ========================

CI
--

On fresh clones with an empty HOME, beside release 2.0's sign-off run,
``.ci/run`` passed its 10 steps in 37 min 44 s on 57d51ee and in 41 min 37 s
on aa33fce, the last commit that changes code, over the aim of about 30
minutes. The steps on 57d51ee (aa33fce in parentheses where it differs):

============================ ======== ==================================================
step                         time     result
============================ ======== ==================================================
pod64_ci-flow                459 s    release 2.0's flow through final timing (514 s)
pod64_flow_gate              1 s      PASS
pod64_equivalence            61 s     both proofs pass (69 s)
pod64_check_floorplan        5 s      PASS
pod64_ci-early               477 s    SIGNOFF PARTIAL, every early check passes (609 s)
pod64_ci-function            776 s    lock, design, bench, coverage (lines 99.09%,
                                      branches 98.42%), mutants 27 of 30 and 20 of 20
ci-released                  0 s      skipped: the inputs of 1.0 and 1.1 equal
                                      ``signoff/released.md5``
ci-function                  423 s    release 1.0: mutants 26 of 30 and 20 of 20,
                                      lines 98.89%, branches 98.16%
busy_limit_ci-bench          62 s     release 1.1: lock, design and bench pass
ref_plain_cases              0 s      PASS
============================ ======== ==================================================

The mutants that survive in release 1.0's draw include two in the mended
code, ``queue_push`` of release stuck at 1 and a bit of the deskew's
snapshot stuck at 1; release 2.0's draw keeps the survivors 6 (a bit of the
egress mask), 17 and 27 of record 33's kinds. They have no better test yet.
Later commits change documents, records and the pending list only.
