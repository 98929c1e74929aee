Release 2.0 injection queue: first full pass and RTL freeze
===========================================================

The RTL of record 31, with the pool at 512 flits, went from synthesis to GDS
on a new outline and through the whole sign-off command (``make
pod64_layout``, then ``make pod64_signoff-run SIGNOFF_JOBS=10``), with every
project check after it. Layout stages ran at 8 threads. Flow figures are
marked (flow); the others come from the sign-off command or the project's
reports on the routed database.

Floorplan and outline
---------------------

Release 2.0 places its macros and pins with scripts of its own
(``flow/floorplan_pod64.tcl``, ``flow/pins_pod64.tcl``), so the inputs of
releases 1.0 and 1.1 stay as released. The queue's two facing pairs stand
at the east end of the spine, flush with the east edge, 16 rows above the
south field and beside the injection pins, with their read pins facing that
street. The south field takes the bank order of record 27 (banks by
multiplexer group, lower row flipped, a 10.8 um street), since its pins may
move now. The receive buffer stays at the north-east. The PHY pins take a
40 um region centred on the south street, where the egress gathers the
window's read data.

A first layout of a trial netlist with the queue measured 24,074 um2 of
routed cells, spares included, and 539 um2 of taps, and that area sets the
outline at 66% with an aspect of 1.4:

===================== ================================= ===========
                      width x height                    area
===================== ================================= ===========
die                   262.602 x 366.930 um              96,357 um2
core                  260.442 x 364.770 um              95,001 um2
===================== ================================= ===========

In this pass the routed cells take 24,063 um2 and the taps 540 um2, so the
core is at 65.97% with 38,073 um2 of macros.

.. image:: pod64_placed.png
   :width: 45%
.. image:: pod64_routed.png
   :width: 45%

Passes before this one
----------------------

Three layouts of the same RTL family came first, and each changed something:

======================== =========================================== ==========================================
layout                   finding                                     change
======================== =========================================== ==========================================
netlist of record 31     placed timing 50.9 ps short (SS, ideal      release forms both next choices ahead
                         clocks), all in release; flow final         of the take (record 31)
                         -3.5 ps on the same path
release fixed            core_clk pin at x = 18 um: tree 10 levels,  the north pin group at the east end of
                         426 ps insertion at SS, Gray 581 ps         its region (core_clk at x = 94 um)
pins moved               insertion 388.5 ps, Gray 553 ps; the        registers behind per-entry clock gates
                         sign-off command's RTL check stopped on     written as registers, not arrays
                         arrays it kept as memories
this pass                see below
======================== =========================================== ==========================================

The RTL check's stop was an error, not a finding of the check: its reader
turned the per-chunk links, the read buffer and the write stage, each
entry of which is written behind a clock gate of its own, into memories
that it could not map. That run was stopped after lock, rebuilt, size,
structure, bench, design, coverage, equiv, mutants, gatesim and crossings
had passed.

Timing and clocks
-----------------

Placed timing at SS with scan flops, clock gates, OCV and uncertainty and
ideal clocks (``make pod64_timing``): -77.4 ps, 102 ends, against the aim of
about 5% of 740 ps (37 ps). The worst ends are the timer's deadline compare
(``time_now`` to ``expired``, as in the first layout), the arbiter's drop bit
after the round robin (``mask`` to ``pick_drop``) and release's
``discard_any``. The four layouts of the queue gave -50.9, -84.6, -40.5 and
-77.4 ps here with the same worst kinds of path, so the aim is not met. After
the tree and repair the flow closes:

============= ============ ============ ============ ============
flow final    func SS      func FF      shift SS     shift FF
============= ============ ============ ============ ============
setup (ps)    +22.6        +163.3       +140.8       +331.2
hold (ps)     +36.0        +13.0        +33.3        +11.0
============= ============ ============ ============ ============

The shift-mode figures are those of this layout's final summary files; the
first print of this record gave another pass's (corrected in record 33).

Project clock report (SS / FF, without OCV): core_clk skew 39.8 / 33.7 ps,
insertion 361.3 / 222.1 ps; the lane and APB clocks stay under 20 ps of skew
(clock report, ``build/pod64/checks``). The core_clk tree took 8 levels here
and 10 in the two passes before, against 7 in the first layout of release
2.0, with about 49 mm of wire against 42; the builder branches less per level
over the wider spread of sinks.

Gray report: the write buses of all four lanes and the read buses of lanes 0
and 3 pass (latest 495.3 ps at SS). The read buses of lanes 1 and 2 miss by
3.5 and 2.7 ps: latest 503.5 ps (bit 0 of lane 1: 358.4 ps of clock at the
launch register and 145.2 ps to the first stage) and 502.7 ps, against 500.
Widest spread 74.7 ps (SS), under 120. At FF every bus passes. The hand-off
build stops at this report, after its abstract check.

Global routing
--------------

First routes 25,563 tracks over on 16,926 edges; after repair 62 tracks on
60 edges over the adjusted capacity, each with free tracks, and the router
left no violation. The aim of no overflow before detailed routing is not
met; the hot spot is where the south street meets the channel of the
second bank column, as in record 27.

.. image:: pod64_congestion_queue.png
   :width: 45%

Sign-off
--------

``make pod64_signoff-run SIGNOFF_JOBS=10`` on this layout (``build/signoff/
lnk_port_pod64``), started at 18:16 with CI beside it for its first 24
minutes. At most 29.0 GB were in use on the machine (of 47), the command's
own process about 13 GB.

The run was stopped after 2 h 20 min, at the end of the session's time, with these checks decided. The IR drop of VSS, routing, clocks (with the port skew), sdc, constrained, exceptions and goals had not reported, and a check that did not report counts as not passed.

=============== ======== ========= ==============================================
check           verdict  at (s)    note
=============== ======== ========= ==============================================
lock            PASS     0
rebuilt         PASS     4         committed LEF and models equal the built ones
size            PASS     43        121,211 synthesized cells fit
structure       PASS     82
bench           PASS     132       20 of 20; the runs took 77 s in all (aim 40)
design          PASS     207
placement       PASS     216
equiv           PASS     239       scan_en and scan_mode held at 0
coverage        PASS     283
gatesim         PASS     776       24 of 24
mutants         PASS     949       survivors 1, 7, 17 and 27 of the draw
lvs             PASS     1242
rtl             PASS     1243
grid            PASS     1323
drc             PASS     1835
power           PASS     2764
crossings       PASS     2852
electrical      FAIL     4485      port_buffers: rx_rst_n3 meets the two
                                   flops of its reset synchronizer with no
                                   buffer between
parasitics      PASS     4488
slack           PASS     4496      45 of 45
corners         PASS     4496      SRAM paths are estimates (typical views)
antenna         N/A                the kit has no antenna rules
frozen          N/A                the configuration freezes nothing
=============== ======== ========= ==============================================

The bench's figures in this run: round trip 1233.0 ns, tx 256.26 and rx
256.08 Gb/s (the locked round-trip goals, 256 each way, which were open
under design review D2 and are met now; the row in ``signoff/pending`` is
removed); workload tx 256.26 and rx 256.08 Gb/s; timeout to the first
resent flit 12 cycles, against 11 in the first layout and a goal of at most
12. The VDD drop read 1.19% (estimate, the stated SRAM power): 8.36 mV at
worst, at (251.5, 84.5) um between the metadata columns on the east edge,
against 13.6 mV in the first layout. The drop of VSS had not reported.

.. image:: pod64_vdd_drop_queue.png
   :width: 45%

VDD drop on the scale of record 27 (0 to 15 mV), made with the command of
record 27 from the sign-off command's ``ir/VDD.voltage.csv`` of this run.

The port-buffer fault: ``buffer_ports`` in the detailed placement stage
gave the other three lane resets a buffer, but not ``rx_rst_n3``, which
reaches both flops of its synchronizer directly from placement on. The fix
is a buffer on that port in a scripted ECO stage on the routed database;
it is not made in this pass.

Project checks
--------------

On the routed database of this pass:

===================================== ========== ===============================================
check                                 verdict    figures
===================================== ========== ===============================================
pin map (``make pod64_pin_map``)      PASS       1,175 pins; table in the integration notes
floorplan and scan                    PASS       12 checks
Vt share and utilization              PASS       SLVT 6.9% of 150,231 cells; 66.0%
clock report                          PASS       core_clk 39.8 / 33.7 ps skew, 361.3 / 222.1 ps
                                                 insertion (SS / FF); other clocks at most 19.1 ps
                                                 skew and 177.2 ps insertion
Gray report                           FAIL (SS)  lane 1 and 2 reads 503.5 and 502.7 ps (limit
                                                 500); spread 74.7 ps; FF passes (285.5 ps)
scan shift                            PASS       13 chains of 128 bits
four-state reset check                PASS       2,719 core cycles, fab_in_ready 1 at the end
two-step equivalence                  FAIL       routed against synthesized: equivalent (6 s);
                                                 synthesized against RTL: no answer at 541 s and
                                                 again at 1,573 s with a budget of 2,400, two
                                                 compare points left undecided (the two stages of
                                                 the APB request synchronizer)
abstract check                        PASS       12 of 12; largest difference 1.1 ps
hand-off set                          stops      at the Gray report, after the abstract check
===================================== ========== ===============================================

The equivalence runs had the sign-off command and CI beside them. The
sign-off command's own equiv check passes on the same netlists. The proof
passed in 50 s on the first layout of release 2.0 (record 30); what keeps
the two synchronizer stages open here is not found.

CI on a fresh clone of 2746ac4, with an empty HOME and the new lock, beside
the sign-off run: 7 of 8 steps pass in 23 min 28 s, and it fails on
``pod64_equivalence`` as above.

RTL freeze
----------

The RTL of release 2.0 is frozen at 4914a11 (``pod64/rtl.patch``),
with the outline above. Later RTL changes need a reason from a report, a
review or a failing test. Reasons already in hand: the placed timing of the
arbiter's drop bit and of release's ``discard_any``, and the cell budget
(record 31).

Open
----

* electrical:port_buffers on ``rx_rst_n3`` (sign-off FAIL), to be fixed by
  an ECO stage.
* The Gray buses of the lane reads of lanes 1 and 2, 3.5 and 2.7 ps over.
* The synthesized netlist against the RTL, no answer.
* Placed timing, 77.4 ps short of the aim of about 37.
* 60 global-route edges over the adjusted capacity before detailed routing.
* 121,211 synthesized cells against the budget of 108,000.
* The sign-off checks that did not report before the run was stopped: IR
  drop of VSS, routing, clocks, sdc, constrained, exceptions and goals.
