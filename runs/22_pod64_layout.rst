Release 2.0 layout: outline, spare cells and first full pass
============================================================

Release 2.0 runs the stages of release 1.0 on its own folders
(``make pod64_layout``, ``build/pod64``), with ``pod64/layout.tcl`` for the
values that differ from 1.0's and one stage of its own, ``flow/spares.tcl``,
between the power grid and global placement. Layouts are at 8 threads and
take about 10 minutes from synthesis to GDS.

Outline
-------

The first placement ran on an outline sized from the synthesized area grown
by release 1.0's ratio (22,560 um2 of cells, core 244.03 x 341.82 um). Its
routed layout on the final netlist measured 20,942 um2 of cells, spares
included, and 453 um2 of taps, 64.6%. The outline was sized again from that
measurement (21,395 um2), as for release 1.0, and that layout is the one of
record:

======================== ===================================
die                      243.594 x 340.200 um, 82,869 um2
core                     241.434 x 338.040 um, 81,614 um2
aspect (core)            1.401, long edges west and east
utilization              66.0% (cells 20,971, taps 446, SRAMs 32,455 um2)
south field, north band  to y = 168.48 um, from y = 253.80 um (core)
bank channels            13.45 um (11.12 in release 1.0)
======================== ===================================

The bands, macro placement and pin regions come from the same scripts as
release 1.0, which place them by query from the core's size. The spine grew
from 72 to 85 um. The first placement and its congestion showed no reason to
move a band: the worst placed paths were the retransmit read, the injection
room check and the egress CRC, the same as at 32, and the congestion sat at
the mouths of the south field's bank channels as in release 1.0.

Spare cells
-----------

``flow/spares.tcl`` spreads clusters over the free rows on a square grid
whose pitch gives 1% of the cells, keeps them off the soft blockages at the
macro pins and 4 um off the core edge, places them and fixes them. A cluster
is a tie-high and a tie-low cell, two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, an AO22x1 (the library has no multiplexer) and two SDFHx1. Gate
inputs and flop D pins are tied low, outputs stay open, and each flop's clock
pin is on core_clk before the clock tree, so the tree builder hangs it on the
nearest leaf. The scan stitch then puts it on its strip's chain like any
other flop. Placement repair later gives each tied input a tie cell of its
own. ``scripts/spare_report.py`` counts them from the routed DEF:

============= ======== ======== ======= ======== ====== ===== ==== ==== ====== =====
region        clusters tie high tie low inverter buffer NAND2 NOR2 AO22 flops  cells
============= ======== ======== ======= ======== ====== ===== ==== ==== ====== =====
north band    26       26       286     52       26     52    52   26   52     572
spine         40       40       440     80       40     80    80   40   80     880
south field   28       28       308     56       28     56    56   28   56     616
all           94       94       1,034   188      94     188   188  94   188    2,068
============= ======== ======== ======= ======== ====== ===== ==== ==== ====== =====

The 1,128 cells of the clusters are 1.1% of the synthesized cells and 0.9%
of the routed ones. A DEF without spare cells stops the report with an error.

Routing
-------

The first routed layout (then 112,691 synthesized cells) missed by 177.7 ps
on one path, from ``g_bank[3].u_data_low`` to ``u_window.rd_data[14]``. The
route stage's repair at global route had left -38 ps; the incremental global
route after repair then left an overflow of 6,666 at the channel mouths of
the south field (x 80 to 120 um, y 0 to 40 um, M6 most), and the detours cost
the SRAM's output net about 100 um of M2 and M3. Holding back a fifth of each
layer instead of a quarter (``routing_adjustment`` 0.20) left 1,519 there,
and the same layout closed at +9.7 ps with detailed routing still clean. A
trial with a placement density of 0.58 instead reached -34.5 ps and was
dropped.

The layout of record is the RTL of commit 5845e76 (102,801 synthesized
cells) on the frozen outline. Timing through its stages (ps):

==================================== ========= ========= ==========
stage                                setup SS  setup FF  hold worst
==================================== ========= ========= ==========
placement, ideal clocks              +22.2     n/a       +28.8
clock trees                          +9.3      +161.9    +13.1
global route, after repair           -124.9    +73.1     +14.7
extracted, before the ECO            -18.5     +102.6    +2.2 shift
final, both modes                    +0.5      +120.0    +12.2
==================================== ========= ========= ==========

The ECO added or changed 64 cells and rerouted 161 nets, and detailed
routing ended with 0 violations. The worst path at the final stage is the
retransmit read again (``rd_pending_bank[1]`` to ``rd_data[33]``, +0.5 ps),
then the egress CRC (+5.5 ps). The incremental global route after repair
left an overflow of 4,314 at the same channel mouths, more than the 1,519 of
the first layout at the same setting: the congestion there is what limits
this floorplan, and it moves by some thousands of edges from one netlist to
the next. Two further trials on this netlist changed one setting each and
were dropped: a tenth less held back on each layer (0.15) ended at -142.4 ps,
a placement density of 0.60 at -69.3 ps. A third with leaves of 24 sinks
instead of 32 held core_clk to 36.5 ps of skew in the final stage's report
but missed setup by 20.3 ps (TNS -319 ps).

Project checks on the routed layout
-----------------------------------

================================ ====================================================
check                            result
================================ ====================================================
floorplan and scan               PASS, 13 chains over 29,107 flops, 188 spare flops
                                 included
Vt share                         PASS, SLVT 3.2% of 126,147 cells
Gray report                      PASS, latest 496.9 ps SS and 276.8 ps FF, spread
                                 80.1 ps SS and 34.7 ps FF
clock report                     **FAIL**, core_clk skew 81.5 ps SS and 66.5 ps FF,
                                 insertion 386.4 ps SS (limits 60 and 380 ps)
scan shift simulation            PASS, 13 chains, 128 bits each, no bit wrong
four-state check                 PASS, 2,719 core cycles
two-step equivalence             PASS, synthesized netlist against the RTL exit 0,
                                 routed against synthesized exit 0
pin map                          PASS, table in the integration notes
================================ ====================================================

Skew and insertion by domain, by the project's clock report (ps):

=========== ======= ============= ============= ========== ==========
clock       sinks   skew SS       skew FF       insertion  insertion
                                                SS         FF
=========== ======= ============= ============= ========== ==========
core_clk    26,335  **81.5**      **66.5**      **386.4**  247.1
rx_clk0     738     18.0          11.6          126.8      74.9
rx_clk1     738     15.1          9.1           153.5      90.5
rx_clk2     738     16.1          10.5          137.6      81.7
rx_clk3     738     16.8          10.6          120.7      71.8
apb_clk     87      5.1           3.0           111.8      63.1
=========== ======= ============= ============= ========== ==========

The core_clk miss sits on one branch of the tree in the south field. Of the
26,335 sinks, 26,155 arrive between 305 and 350 ps at SS, 21 between 360 and
370, one at 370 and 44 from 380 to 386.4 ps: the 23 sinks of
``clkbuf_leaf_29_core_clk`` (arbiter and resend registers in a bank channel,
and one spare flop) and their neighbours. The tree builder put 17.9 ps of
skew into the branch on its estimate, but the routed nets from
``clkbuf_4_0_0`` down to that leaf carry 42 fF each over the SRAMs, and the
leaf's own stage takes 87.8 ps. The layout of the earlier netlist on the same
outline had 45.9 ps at SS. This miss stands in ``signoff/pending``.

The register-by-register proof holds each spare flop's output at 0
(``scripts/spare_strip.py``). The filter first follows each spare output
through buffers and inverters and fails unless it reaches only scan inputs,
which scan_en = 0 leaves unread. Without it the proof stopped as
inconclusive on the 218 spare flops of the first layout, which have no
partner. On a copy with one spare output moved onto an AO32 input the filter
fails.

Placed cells were 116,667 standard cells and 15,299 taps, routed 126,147
standard cells.
