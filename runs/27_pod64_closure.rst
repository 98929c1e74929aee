Release 2.0 closure: south field, core_clk tree, VDD drop and Gray margin
=========================================================================

Every layout here starts from the frozen netlist of record 21 on the frozen
outline, at 8 threads unless noted, and is judged at global route and after
the timing ECO (``final`` stage). The layout of record is built by ``make
pod64_layout`` at commit d2ba71d. Figures from the flow's own reports are
marked (flow); the sign-off figures come from the release run (record 28).

South field congestion
----------------------

Global routing after repair left 4,314 overflowing edges on the previous
layout of record, and the tightest area was at (106.0, 1.1) um, the foot of
the retransmit banks between the channels of banks 1 and 2. We listed the
nets of the overflowing edges and traced the read multiplexer in the
netlist. Two findings explain the map:

* Every read pin (``rd_out``) lies in the lower 37 um of its macro, and the
  multiplexer joins one bit of all eight banks. In the lower row, each read
  net therefore left its channel at the foot of the field and crossed the
  next macro pair on M6 alone, since the SRAMs block M1 to M4. A read net of
  bank 1 ended 36 um east in the channel of bank 2, and one of bank 3 ended
  96 um west.
* Synthesis built the multiplexer from the decoded select as three groups,
  the same for all 224 bits: an AO332 of banks 0, 1 and 2, an AO332 of banks
  3, 4 and 5, and an AO221 that takes banks 6 and 7 and the first group.

The fix turns the lower row upside down and opens a street of 40 rows (10.8
um) between the two rows (``bank_lower_flip``, ``bank_street``). The read
pins of both rows then face the street, where all routing layers are free,
and the read logic sits in it. Flipped macros sit half an M4 pitch higher, so
that their pins stay on the tracks. The bank channels keep 13.45 um.

.. image:: pod64_congestion_before.png
   :width: 45%
.. image:: pod64_congestion_after.png
   :width: 45%

Overflow after repair, previous floorplan (left) and layout of record
(right), on one scale of 0 to 5.5 tracks per 1 um pixel::

   python3 scripts/heat_map.py --congestion FLOW/route/congestion_incremental.rpt \
     --def FLOW/route.def --lef <the four SRAM LEFs> --max 5.5 --output PNG

The previous floorplan was rebuilt for the left map from the settings of
6b40296 (``build/pod64/old``). Four attempts, each a full layout to the
final stage:

========================= ============ ============ ============ ========= =========
floorplan                 first routes after repair after passes GR setup  setup
                          (tracks)     (tracks)     (edges)      SS (flow) SS (flow)
========================= ============ ============ ============ ========= =========
previous (record 22)      64,981       4,314        1,657        -124.9    +0.5
lower row flipped         51,744       1,462        204          +7.1      +29.8
flipped, street 10.8 um   30,963       865          339          +7.6      +6.4
flipped, street 16.2 um   36,311       1,095        259          +12.9     +18.4
flipped, street 10.8 um,  30,722       66           15           +9.8      +5.9
banks by multiplexer
group
========================= ============ ============ ============ ========= =========

The second row ran at 4 threads, and the rows from the third on carry the
denser metadata straps of the VDD section. "After passes" is the count
after the router's extra passes, with every edge still within its real
tracks; only the fifth of each layer that is held back for the detailed
router is short. The third row is the layout of record: the flip removes
the foot crossing, and the street moves the hot area up into it (tightest
area (106.0, 93.5) um, 114% against 124%, and 2.5% of the die above 100%
against 6.1%). A wider street did not help, because the remaining overflow
is where the three groups meet at the street's west end, and all the read
data of the east banks runs there.

The fifth row places the bank pairs so that each multiplexer group is
compact (column 0 holds banks 6 and 7, banks 0, 1 and 2 take column 1 and
the lower pair of column 2, banks 3, 4 and 5 the rest). It cut the overflow
after repair from 865 to 66, and 15 edges stayed after the passes, with
setup at +5.9 ps (flow) and no router violation.

This record first said that the fifth floorplan's core_clk tree failed the
clock report at SS with 102.9 ps of skew. That figure was wrong. The
layout stages of its folder had run again on the settings of the layout of
record after its final stage, and the report read the new database with the
SPEF that the final stage had extracted from the fifth floorplan. Commit
8ca4a61 has the reports check the database's checksum against the one that
the final stage leaves beside its SPEF; on that folder they now stop with
"extracted from another database", so does ``make check_cases`` on the bad
case ``stale_spef.tcl`` of each report, and on the layout of record they
pass with the figures of this record. Built again from its settings in a folder
of its own (``bank_order`` below, 8 threads), the fifth floorplan repeated
the figures of the table to the track and passed both project reports:

================================ ================= =================
figure (flow and project         layout of record  bank order
reports, not the sign-off run)                     (fifth row)
================================ ================= =================
overflow after repair (tracks)   865               66
edges left after the passes      339               15
func SS setup / hold (ps)        +6.4 / +35.7      +5.9 / +34.6
func FF setup / hold (ps)        +155.4 / +12.7    +168.3 / +13.3
shift SS setup / hold (ps)       +172.7 / +22.9    +203.1 / +31.4
shift FF setup / hold (ps)       +346.4 / +12.4    +359.7 / +13.3
core_clk skew SS / FF (ps)       45.8 / 36.0       41.5 / 41.4
core_clk insertion SS / FF (ps)  326.5 / 198.6     318.0 / 196.3
rx_clk skew SS, worst lane (ps)  20.5              22.1
Gray latest bit SS / FF (ps)     478.6 / 261.0     476.5 / 252.5
Gray worst spread SS / FF (ps)   74.5 / 35.2       58.6 / 25.7
================================ ================= =================

.. image:: pod64_congestion_bank_order.png
   :width: 45%

Its overflow after repair on the scale of the maps above (made by the same
command from its own route stage). What is left lies where the street
meets the channel of column 1, 15 edges one track over the adjusted
capacity, each with free tracks.

The bank order is not in release 2.0's layout. The release run of record 28
was running on the layout of record when the measurement fault came to
light, and a new layout needs the whole sign-off again, in which its VDD drop
(0.35 mV of margin on the layout of record), DRC and LVS are still unknown:
the sign-off command has not run on it. It also moves 928 of the 1,177
pins within their regions, by 3.7 um on average and 28.2 um at most (same
edges and order), so the LEF, the timing models and the pin map of the
integration notes would change with it. It is the next layout change of release 2.0, and the change to the
floorplan script is::

   setting bank_order {0 1 2 3 4 5 6 7}     ;# slot by slot, lower row west
                                            ;# to east, then the upper row
   set slot [lsearch -exact $bank_order $bank]
   set x [expr {$egress_width + ($slot % 4) * $bank_pitch}]
   set y [expr {($slot / 4) * ($data_row_pitch + $bank_street)}]
   if {$slot < 4 && $bank_lower_flip} { ... }

with ``set derivative(bank_order) {6 0 2 4 7 1 3 5}`` in ``pod64/layout.tcl``.
A sixth run added a step after the tree build that evens out the tree; on
the bank order it gave 46.7 ps at SS and +5.0 ps of setup, no better, and it
is not kept. A seventh took the bank order with a street of 50 rows (13.5
um): 519 tracks over after repair and 17 edges after the passes, so the
wider street does not remove the last edges either, but setup rose to +28.0
ps at SS (flow; hold +12.2 ps at FF), core_clk skew 38.5 / 30.3 ps and
insertion 341.3 / 205.1 ps at SS / FF, Gray latest 477.8 / 265.3 ps. The
edges that stay lie at the macro corners where the street meets the channel
of column 1, one track each over a capacity of 5 to 25, with free tracks in
the fifth held back; no floorplan tried here brought them to none.

With a quarter of each layer held back instead of a fifth (``routing
adjustment`` 0.25) and the rest as the layout of record, setup still met by
9.7 ps (flow) and the router ended with no violation, so the margin no longer
rests on the adjustment. On the previous floorplan the same change had cost
178 ps.

Every layout above routed with 0 violations. The worst setup path of the
layout of record is no longer the SRAM read but ``fab_out_ready`` into the
receive buffer's head register (+6.4 ps, flow).

core_clk tree
-------------

The previous layout had 81.5 ps of skew at SS on one branch behind
``clkbuf_leaf_29_core_clk``, whose nets ran over the SRAMs to arbiter and
resend registers in a bank channel. With the street, the placed picture
(``pod64_placed.png``) shows the arbiter, resend and window logic in the
street rather than spread along the channels, so their leaves are fed along
free rows. No tree setting changed. The project's clock report on the layout
of record:

============ ================ ================ ==================
domain       skew SS / FF     insertion SS/FF  before (SS skew,
             (ps)             (ps)             insertion)
============ ================ ================ ==================
core_clk     45.8 / 36.0      326.5 / 198.6    81.5, 386.4
rx_clk0      17.6 / 10.8      135.5 / 79.9     18.0, 126.8
rx_clk1      13.8 / 8.5       125.0 / 73.9     15.1, 153.5
rx_clk2      20.5 / 12.5      123.7 / 73.7     16.1, 137.6
rx_clk3      16.8 / 10.2      123.9 / 73.1     16.8, 120.7
apb_clk      5.0 / 3.2        107.9 / 60.8     5.1, 111.8
============ ================ ================ ==================

The latest core_clk sink is an SRAM clock pin (``g_bank[2].u_data_low``,
326.5 ps), and the SRAMs span 291.2 to 326.5 ps. The first layout with the
street alone (no denser straps) gave 40.4 ps and 330.7 ps, so the result
holds across two placements, with 14 ps of margin to the limit.

VDD drop at the east edge
-------------------------

The sign-off analysis of the previous layout put the worst VDD drop, 2.09%
(14.7 mV), on the metadata SRAM ``g_bank[5].u_meta`` at (238.3, 64.4) um, and
the whole strip of metadata SRAMs from x = 216 um to the east edge stood at 9
to 15 mV against 3 to 6 mV west of it:

.. image:: pod64_vdd_drop_before.png
   :width: 45%

Three causes add up there. The metadata SRAMs draw 5.8 mW each on 8.4 x 42
um, more than twice the current per area of the retransmit pairs. The strip
lies 6 to 31 um east of the last column of VDD bumps (x = 210.5 um), while VSS
has a column at 235.5 um, which is why VSS stayed at 1.36%. And the macro
grid feeds each metadata SRAM through two M5 straps of 0.12 um.

We compared grid variants with the flow's own static analysis on the
previous placement, with the sign-off run's instance powers and the bump
points of the configuration. This is a design-time estimate with its own
source model, which read 29.1 mV where sign-off read 14.7, so only the
ratios count:

======================================== =========== ===========
variant                                  VDD (mV)    VSS (mV)
======================================== =========== ===========
as built                                 29.1        21.9
M6 straps 0.576 um instead of 0.288      27.0        n/a
M7 straps 1.0 um instead of 0.544        28.1        n/a
metadata M5 straps every 2.7 um          23.3        n/a
metadata M5 straps 0.216 um every 1.8 um 16.2        13.8
======================================== =========== ===========

The last variant is in the derivative's settings (``dense_macros``; release
1.0 keeps one macro grid). On the layout of record the same estimate reads
16.1 and 13.3 mV. The sign-off command on the layout of record (record 28):

=========== ======================================= =======================================
rail        before (record 24)                      layout of record (record 28)
=========== ======================================= =======================================
VDD         2.09%, 14.7 mV at g_bank[5].u_meta      1.95%, 13.6 mV at clkbuf_leaf_414_core_clk
            (238.3, 64.4)                           (227.3, 84.5)
VSS         1.36%                                   1.25%, 8.75 mV at (188.5, 1.6)
=========== ======================================= =======================================

.. image:: pod64_vdd_drop_after.png
   :width: 45%

The metadata SRAMs themselves dropped from 14.7 mV to under 12, but the
worst point moved to the standard cells in the 8.3 um channel between the two
metadata columns, which the denser macro straps do not reach. The rail now
passes by 0.05% (0.35 mV), so the margin is thin: the next grid change is to
carry the dense straps over that channel (a wider halo on the metadata grid,
which pdngen refused with the settings tried here) or to move the column of
VDD bumps nearer the edge at chip level. The map uses the same scale as the
one before (0 to 15 mV)::

   python3 scripts/heat_map.py --voltage <sign-off ir folder>/VDD.voltage.csv --supply 0.7 \
     --def FLOW/eco.def --lef <the four SRAM LEFs> --max 15 --output PNG

Gray buses
----------

The latest Gray bit at SS moved from 496.9 ps to 478.6 ps (lane 1 read pointer,
bit 0), 21.4 ps under the limit of 500, and the worst spread is 74.5 ps
(lane 1 write) against 120. At FF: 261.0 ps and 35.2 ps. The lane's read
pointer launches in core_clk, so most of the gain is the shorter core_clk
insertion.

Timing of the layout of record (flow)
-------------------------------------

================ ========= ======== ========== ========
mode, corner     setup     hold     before     before
                 (ps)      (ps)     setup      hold
================ ========= ======== ========== ========
func, SS         +6.4      +35.7    +0.5       +34.3
func, FF         +155.4    +12.7    +120.0     +12.2
shift, SS        +172.7    +22.9    +156.5     +24.2
shift, FF        +346.4    +12.4    +336.8     +12.2
================ ========= ======== ========== ========

Placed: 116,624 standard cells (1,188 spares in 99 clusters) and 15,378
taps; routed: 126,440 cells, utilization 66.1% (check_floorplan, which
passes with 13 chains over 29,117 flops and every macro in a facing pair:
R0 13, MY 12, R180 4, MX 4). SLVT is 4.5% of the routed cells.

Releases 1.0 and 1.1 are unchanged: with the new settings at their defaults,
a rebuild gave all four released files byte for byte (``make
released_check``), and ``make released_record`` wrote the new input sums.

The sign-off command on this layout (record 28): setup +11.6 ps (func SS,
``fab_out_ready`` to ``head_data[235]``), hold +12.3 ps (FF, a lane entry's
scan path), port skew of core_clk 17.8 ps against 37, every port register
within its budget, DRC and LVS clean, power 315.9 mW (estimate).

Not done here: the bank order above was not signed off, and no layout here
met the aim of global routing without any edge over its adjusted capacity
(best: 15 edges after the passes, the bank order; 339 on the layout of
record). The VDD margin is 0.05%.
