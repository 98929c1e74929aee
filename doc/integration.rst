==================
Integration notes
==================

lnk_port is a flat hard block of 234.36 x 327.24 um with 33 SRAM macros. Its
west edge abuts the PHY, its east edge faces the fabric switch across a
channel, and the APB, core clock and test ports are on the north edge. The
south edge has no pins. The ports and registers are specified in the lnk_port
interface, and the reasons for the figures below in the lnk_port
specification.

Every figure in these notes comes from the released layout of record 14
unless its table says otherwise. That layout was built from a clean checkout
by ``make signoff``, and it passed the sign-off command and every project
check. Seven RTL mends (record 34) changed every release after it, and
releases 1.0 and 1.1 are laid out again on the same outline with the same
pins and LEF; their figures are listed apart (Layouts with the mends).

Release 1.1 was released as a functional ECO of that layout, and is now laid
out from its own RTL by the same flow, floorplan and pins. It adds the busy
limit, with which the senders of a chip whose consumer has stalled fail that
chip, and it fixes the split retry decision of release 1.0 (Known fault of
release 1.0). It adds no port or pin, and its layout figures are listed apart
(Release 1.1 figures).

Release 2.0 (lnk_port_pod64) is a new tapeout with the function of release
1.1 at DESTS = 64, so that the port reaches all 64 chips of a pod, and an
injection queue of 512 flits in 4 SRAM macros of its own, 37 macros in all.
It has the ports, pins and constraints of release 1.1 and its register map
with three registers added, on an outline of its own with spare cells for
metal-only changes. Its RTL was frozen at 4914a11 and reopened for the seven
mends of record 34, and what differs for the chip is listed apart (Release
2.0).

Outline and pins
================

The LEF abstract blocks M1 to M7 over the whole outline, and M8 and M9 hold
the block's own supply mesh, so the chip routes no signal across the block.
Signal pins are on M4 on the west and east edges and on M5 on the north edge.
Each pin is a 0.024 x 0.084 um shape at the edge. The pins of a group sit on
every second track (0.096 um pitch) in one short run inside the group's
region, rather than spread over the edge.

A chip must approach each pin from outside the outline on the pin's own
layer, because the obstruction on M1 to M7 blocks a via down onto a pin and a
wire from above. A trial top routed that way to the release LEF reached all
1,175 signal pins on M1 to M7 with no router violation and no open net
(record 16). Its top pins sat at twice the block's pitch, so most wires had
to turn and drop vias right beside the packed pins, and the block was placed
at R0.

The pin script fixes each group's edge, its region on that edge and the order
of its pins. The pin placement step chooses where the group sits inside its
region, so a group can move by a few um when the netlist changes. The table is
therefore made again from the release LEF, and the chip takes the positions
from that LEF.

Groups are listed from south to north on the west and east edges and from
west to east on the north edge. A bus range such as ``[0:255]`` gives its bits
in that order, so bit 0 is the southern or western pin. Positions are pin
centres along the edge, measured from the south-west corner.

.. Made by scripts/pin_map.py from the release LEF (make pin_map), which fails
   while this table differs.

.. list-table:: lnk_port, 234.36 x 327.24 um
   :header-rows: 1
   :widths: 9 51 7 8 9 8 8

   * - edge
     - ports, in order
     - pins
     - layer
     - pitch (um)
     - from (um)
     - to (um)
   * - west
     - ``phy_tx_data[0:255]``, ``phy_tx_valid``, ``phy_tx_ready``
     - 258
     - M4
     - 0.096
     - 53.96
     - 78.64
   * - west
     - ``rx_data3[0:31]``, ``rx_clk3``, ``rx_rst_n3``, ``rx_valid3``, ``rx_data3[32:63]``
     - 67
     - M4
     - 0.096
     - 182.51
     - 188.84
   * - west
     - ``rx_data2[0:31]``, ``rx_clk2``, ``rx_rst_n2``, ``rx_valid2``, ``rx_data2[32:63]``
     - 67
     - M4
     - 0.096
     - 221.00
     - 227.34
   * - west
     - ``rx_data1[0:31]``, ``rx_clk1``, ``rx_rst_n1``, ``rx_valid1``, ``rx_data1[32:63]``
     - 67
     - M4
     - 0.096
     - 259.88
     - 266.22
   * - west
     - ``rx_data0[0:31]``, ``rx_clk0``, ``rx_rst_n0``, ``rx_valid0``, ``rx_data0[32:63]``
     - 67
     - M4
     - 0.096
     - 286.09
     - 292.43
   * - north
     - ``scan_mode``, ``scan_en``, ``scan_in[0:12]``, ``scan_out[0:12]``, ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``
     - 113
     - M5
     - 0.096
     - 63.85
     - 74.60
   * - east
     - ``fab_in_data[0:255]``, ``fab_in_chip[0:5]``, ``fab_in_len[0:3]``, ``fab_in_valid``, ``fab_in_ready``
     - 268
     - M4
     - 0.096
     - 170.51
     - 196.14
   * - east
     - ``fab_out_data[0:255]``, ``fab_out_chip[0:5]``, ``fab_out_len[0:3]``, ``fab_out_valid``, ``fab_out_ready``
     - 268
     - M4
     - 0.096
     - 240.68
     - 266.32

The regions follow the data flow and stay fixed:

* West edge, north half: the four lanes, lane 0 at the top, each in its own
  quarter. A lane's group runs ``rx_data<i>[0:31]``, ``rx_clk<i>``,
  ``rx_rst_n<i>``, ``rx_valid<i>``, ``rx_data<i>[32:63]``, so its clock is in
  the middle.
* West edge, south half: the PHY transmit port, beside the egress.
* East edge: injection in front of the spine, delivery above it in front of
  the receive buffer.
* North edge, west of the dedup macro: the test ports, ``core_clk`` and
  ``core_rst_n``, then the APB ports.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - clock
     - frequency
     - source
     - pin
   * - core_clk
     - 1.35 GHz (740 ps)
     - fabric PLL
     - north edge
   * - rx_clk0 to rx_clk3
     - 1.0 GHz +/-300 ppm
     - PHY lane CDRs
     - west edge, in the middle of its lane's group
   * - apb_clk
     - 100 MHz
     - system management
     - north edge

The six clocks are asynchronous to each other, and the block handles every
crossing itself. In the shift mode every clock runs at 100 MHz on its own
port.

Insertion delay
---------------

The Liberty models give each clock pin's insertion delay as a
``min_clock_tree_path`` and a ``max_clock_tree_path`` table over the input
slew at the pin, from 0 up to the pin's maximum transition of 299 to 319 ps.
The functional and shift models carry the same tables to within 0.3 ps, and
the table below quotes the rising edge at 20 ps. The chip's clock tree
balances the block's clock pins against its other sinks with these delays.

Inside the block the tree builder balances the SRAM clock pins together with
the registers, each SRAM on a leaf buffer of its own, and no leaf drives more
than 32 clock pins. The 33 SRAMs see core_clk between 286.1 and 316.0 ps at
SS and between 169.0 and 199.3 ps at FF.

The clock report times every register and SRAM clock pin of a domain from the
driver that the constraints put at the port (BUFx4), without the OCV derates.
Its figures lie at or above the model's at 20 ps, except the FF minimum of
core_clk and rx_clk0, which lie 0.7 and 0.4 ps below. The mean is the
sign-off command's mean arrival at the domain's registers in the functional
mode, which the port budgets count from. It comes from a separate timing
run, so it can lie a little outside the report's range (apb_clk at FF). In
the shift mode only apb_clk differs (91.7 ps at SS, 54.0 ps at FF). Every
domain must stay within 380 ps of insertion delay and 60 ps of skew at SS and
FF.

.. list-table:: Clock insertion delay in ps, record 14
   :header-rows: 1
   :widths: 16 8 12 12 12 12 12 16

   * - clock
     - corner
     - model min
     - model max
     - report min
     - report max
     - skew
     - mean
   * - core_clk
     - SS
     - 271.4
     - 320.4
     - 272.6
     - 323.1
     - 50.4
     - 291.6
   * - rx_clk0
     - SS
     - 134.1
     - 146.7
     - 136.3
     - 150.3
     - 14.0
     - 142.7
   * - rx_clk1
     - SS
     - 110.7
     - 126.6
     - 123.3
     - 140.4
     - 17.0
     - 131.8
   * - rx_clk2
     - SS
     - 113.3
     - 132.2
     - 116.2
     - 136.7
     - 20.4
     - 125.9
   * - rx_clk3
     - SS
     - 105.2
     - 124.9
     - 114.2
     - 135.1
     - 20.9
     - 125.7
   * - apb_clk
     - SS
     - 64.0
     - 68.2
     - 106.1
     - 111.2
     - 5.0
     - 110.6
   * - core_clk
     - FF
     - 160.6
     - 201.5
     - 159.9
     - 201.5
     - 41.6
     - 175.9
   * - rx_clk0
     - FF
     - 78.7
     - 88.2
     - 78.3
     - 88.5
     - 10.2
     - 83.7
   * - rx_clk1
     - FF
     - 68.2
     - 79.7
     - 72.5
     - 84.5
     - 12.0
     - 78.5
   * - rx_clk2
     - FF
     - 68.1
     - 80.0
     - 68.2
     - 80.7
     - 12.5
     - 74.4
   * - rx_clk3
     - FF
     - 65.2
     - 76.4
     - 67.8
     - 79.6
     - 11.8
     - 74.3
   * - apb_clk
     - FF
     - 42.5
     - 45.3
     - 59.6
     - 62.7
     - 3.1
     - 62.8

Port timing
===========

The constraints time every port against the mean clock arrival at the
registers of its domain, so the block's insertion delay is not part of any
budget. An input delay is the time that the chip's side takes from that clock
edge to the pin. An output delay is the time that the chip's side needs from
the pin to the next edge. The chip's side gets these budgets when its own
registers on these paths see the clock at the block's mean arrival, which the
model's insertion delay provides for. Every register on a port path lies
within 30 ps of its domain's mean.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - load (fF)
   * - ``rx_data<i>``, ``rx_valid<i>``
     - rx_clk<i>
     - 350
     -
     -
   * - ``phy_tx_ready``
     - core_clk
     - 300
     -
     -
   * - ``phy_tx_data``, ``phy_tx_valid``
     - core_clk
     -
     - 300
     - 4
   * - ``fab_in_data``, ``fab_in_chip``, ``fab_in_len``, ``fab_in_valid``,
       ``fab_out_ready``
     - core_clk
     - 370
     -
     -
   * - ``fab_out_data``, ``fab_out_chip``, ``fab_out_len``,
       ``fab_out_valid``, ``fab_in_ready``
     - core_clk
     -
     - 370
     - 12
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - apb_clk
     - 5,000
     -
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_clk
     -
     - 5,000
     - 10
   * - ``scan_in``, ``scan_out`` (chains 0 to 7, 8 to 11, 12)
     - core_clk, rx_clk<i>, apb_clk
     - 370
     - 370
     - 10

The constraints take the rx clocks at 999.7 ps, the fast end of their band.
The setup uncertainty is 22 ps on core_clk, 30 ps on the rx clocks and 50 ps
on apb_clk, and the hold uncertainty 8 ps on each. The minimum external delay
is 0 on every port. The constraints drive every input from a
BUFx4_ASAP7_75t_L. The Liberty models leave that driver out, so the chip's own
driver takes its place. ``scan_mode`` and ``scan_en`` are held at 0.

In the shift mode every clock is 10 ns, every port has 3,000 ps of input or
output delay against its domain's clock, every output drives 10 fF, and
``scan_mode`` and ``scan_en`` are held at 1. The uncertainty is 30 ps for
setup and 8 ps for hold.

The resets are asynchronous. In both modes each one has an input delay of 0
against its own domain's clock and a maximum delay of 500 ps to its reset
synchronizer, with no hold check.

.. list-table:: Sign-off timing, record 14 (estimates where a path meets an SRAM)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
     - port registers from the mean (ps)
   * - func
     - SS
     - 7.3
     - 34.4
     - 24.1
   * - func
     - FF
     - 130.6
     - 11.3
     - 19.9
   * - shift
     - SS
     - 172.4
     - 14.3
     - 24.1
   * - shift
     - FF
     - 344.8
     - 8.8
     - 19.9

Power
=====

The block has its own VDD and VSS mesh on M8 and M9. The M9 straps are the
supply pins that the chip connects to from above, and the LEF lists the M8
straps as pin shapes too. Below the mesh are M7, M6 and M5 straps every
5.4 um and the M1 and M2 rails, and the SRAMs join the M6 straps from their M4
supply pins through M5 straps over each macro. The M5 straps are this dense
because a row of cells between two SRAMs reaches the grid only through the M5
straps that cross it.

.. list-table:: Supply straps, record 14
   :header-rows: 1
   :widths: 10 16 12 18 22 22

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - VDD straps
     - VSS straps
   * - M9
     - vertical
     - 1.8
     - 5.6
     - 41, the first centred at x 4.88
     - 42, the first centred at x 2.08
   * - M8
     - horizontal
     - 1.8
     - 5.6
     - 58, the first centred at y 4.88
     - 58, the first centred at y 2.08

VDD and VSS straps alternate, 2.8 um apart centre to centre (1 um of space).
The M9 straps run from y 1.07 to y 326.17.

In the IR analysis an array of the die's bumps stands for the chip's supply.
Each net has a 16 um pad every 50 um in x and y, the VSS array sits 25 um off
the VDD array in both, and the joint array is centred on the die. A pad feeds
every M9 strap of its net under it at points 2 um apart. The analysis is
static, at the typical corner (0.7 V), with the power of the sustained
workload.

.. list-table:: Power and static IR drop, record 14 (estimates, see below)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - total power at the workload
     - 302.6 mW
   * - SRAM macros
     - 239.6 mW (114 mW stated, 125.6 mW from their Liberty views)
   * - standard cells (clock, sequential, combinational)
     - 62.9 mW (14.0, 32.7, 16.3)
   * - feed points per net
     - 826
   * - worst drop on VDD
     - 9.8 mV, 1.40% (limit 2%)
   * - worst drop on VSS
     - 7.8 mV, 1.12% (limit 2%)

The stated macro power is 5 mW for each fakeram_256x128 and 2 mW for each
smaller macro, as the requirements count them, added to every instance (16 x 5
+ 17 x 2 = 114 mW).

The block's drop counts from the feed points down. The chip's own drop from
its supply down to those points adds to it, so the chip's budget for this
supply must leave the block's own drop (above) below the feed points. The
figures hold only while the chip feeds the M9 straps at least as densely as
the bump array above. A sparser feed, or one from the block's edges only,
needs a new analysis.

Resets
======

Each domain has its own asynchronous active-low reset, synchronized inside.
The resets can be asserted in any order and together, and every clock that a
reset must reach has to run while it is asserted. A lane whose clock is
stopped during a core reset does not flush its elastic buffer and needs its
own reset once its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - reset
     - clocks that must see it
     - minimum length
     - clears
   * - core_rst_n
     - core_clk, rx_clk0 to rx_clk3, apb_clk
     - 30 ns (3 apb_clk, 41 core_clk)
     - every core register, including the registers and counters,
       CTRL.enable, CHIP_ID and the destination table. The windows and the
       receive buffer are emptied and their packets lost. The lanes flush
       their elastic buffers and lock again, and the APB side answers every
       access with ``apb_pslverr``.
   * - rx_rst_n0 to rx_rst_n3
     - rx_clk<i>, core_clk
     - 3.01 ns (3 rx_clk, 5 core_clk)
     - lane ``i``'s lock, marker state and write pointer. The core side clears
       the lane's read pointer, the deskew flushes all four lanes and a
       packet being received is dropped. The link is down until every lane
       locks again (two marker intervals, 8.2 us at the reset AM_INTERVAL).
   * - apb_rst_n
     - apb_clk, core_clk
     - 30 ns (3 apb_clk, 41 core_clk)
     - the APB slave and its half of the handshake. An access in progress is
       abandoned, and the core registers keep their values.

After ``core_rst_n`` rises the core clears its dedup bitmaps in DESTS cycles
(32, or 64 in release 2.0), and the port cannot run before that ends (at most
25.9 ns after release, or 49.6 ns in release 2.0, shown in STATUS[9]).
Registers answer with ``apb_pslverr`` until 2 core cycles plus 3 apb_clk
cycles after ``core_rst_n`` rises. A lane locks within two marker intervals
of the far-end PHY, and traffic on the link counts only three marker
intervals after the four lanes show locked. A core reset loses the
packets held in the port, and the far ends see a new session from it.

Software bring-up
=================

1. Release ``apb_rst_n``, ``core_rst_n`` and the lane resets, each held for its
   minimum length with its clocks running.
2. Poll STATUS until the clear walk is done (bit 9 low). An access rejected
   with ``apb_pslverr`` just after the core reset is retried. Every register
   access takes 5 apb_clk cycles.
3. Write CHIP_ID. Set TIMEOUT, PRESCALE, RETRY_LIMIT, ACK_CFG and PATH_INIT_LO
   if the reset values do not suit, and AM_INTERVAL to the far-end PHY's
   marker interval. AM_INTERVAL is written only while enable is 0.
   PATH_INIT_HI is unused at DESTS = 32 and sets the paths of destinations 32
   to 63 in release 2.0. In release 1.1 set STALL_TIME and
   BUSY_LIMIT (RETRY_LIMIT[11:8]) here too. In release 1.0 RETRY_LIMIT is
   written in this step only (Known fault of release 1.0).
4. Write CTRL with enable set and the session equal to the previous session
   plus one, modulo 8. A write changes the session only when enable was 0
   before it, so the session goes in with the write that sets enable.
   Software keeps the session across every core reset of the port, and after
   power-up any value will do.
5. Check that STATUS shows the four lanes locked (bits 3 to 0) and enable
   (bit 8), then wait three marker intervals before traffic on the link
   counts.

Software clears a destination's path-failed marks through PATH_CLEAR and
brings a failed destination back through RESYNC. FAILED_LO shows the failed
destinations, and in release 2.0 FAILED_HI shows those from 32 to 63. The two
halves are read by separate accesses, so a flag can change between them.
Enable should be cleared only while no packet is in progress, because it
stops the PHY port and injection at once. A packet cut on the PHY
port is recovered only by its resend after a timeout.

Busy limit settings
-------------------

The busy limit of release 1.1 acts between a sending chip with BUSY_LIMIT set
and a receiving chip with STALL_TIME set. At the reset values, both 0, it is
off and the port waits for a stalled consumer as release 1.0 does. STALL_TIME
is set above the longest pause of a healthy consumer behind ``fab_out``,
counted in ticks, and BUSY_LIMIT from how long a stalled consumer may hold
its senders. One setting serves every chip of the pod. The lnk_port
specification gives the condition and the time to fail (Busy limit
settings).

Busy failures
-------------

A busy failure shows as a failure at the retry limit does, in FAILED_LO and
TX_DEST_FAILS, and also in BUSY_FAILED_LO and TX_BUSY_FAILS. In release 2.0
destinations 32 to 63 show in FAILED_HI and BUSY_FAILED_HI. BUSY_FAILED means
that the far chip's port still answers but its consumer has stopped taking
packets, where FAILED alone points at a dead chip or link. Software handles a
busy failure in this order:

1. Read BUSY_FAILED_LO, and in release 2.0 BUSY_FAILED_HI, for the
   destinations that the busy limit failed.
   TX_BUSY_FAILS counts every such failure, also one where the retry limit
   was reached at the same pick.
2. Have the stalled consumer fixed by the software that owns that chip. Until
   then the destination stays failed, its packets are dropped and counted in
   TX_DROPPED_PACKETS, and injection to the other destinations runs on.
3. Write RESYNC for the destination once its consumer takes packets again.
   The resync clears BUSY_FAILED, and FAILED clears at the matching
   SYNC_ACCEPT.

A RESYNC while the consumer is still stalled refills the window, because the
stalled chip still answers the offer. Injection to every destination then
blocks again until the senders fail the chip once more, which is a known
limit (lnk_port specification, Known limits, and design review E5).
BUSY_FAILED can also stay set alone after the destination has come back
through a SYNC_REQ, since only a RESYNC clears it.

Scan
====

The flow swaps every flop without an asynchronous clear for an SDFH scan flop
after the floorplan, and stitches 13 chains by location after global
placement. No chain crosses a domain. The flops of the synchronizers and reset
synchronizers have an asynchronous clear and stay out of the chains, except
the two stages of the APB request synchronizer, whose reset is tied off. They
are scan flops on a core_clk chain and shift like the others.
``scan_mode`` high forces every synchronized reset inactive, and
``scan_en`` selects the scan input of every scan flop and opens every clock
gate. Both are tied low in functional operation. Shifting runs every clock at
100 MHz on its own port.

.. list-table:: Scan chains, record 14
   :header-rows: 1
   :widths: 16 24 20 40

   * - chains
     - clock
     - flops per chain
     - data at ``scan_out``
   * - 0 to 7
     - core_clk
     - 2,654
     - as shifted in
   * - 8 to 11
     - rx_clk0 to rx_clk3
     - 694
     - as shifted in
   * - 12
     - apb_clk
     - 81
     - inverted
   * - none
     - all
     - 234 in all
     - synchronizer flops

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. ASAP7's SDFH has only
an inverted output, so every flop inverts the data that it shifts, and a
chain with an odd number of inverting stages comes out inverted. The scan
shift simulation of record 14 drove 128 bits through every chain of the
routed netlist and found none wrong with the polarities above. The stitching
follows the placement, so lengths and polarities are taken again from the
release netlist for the test program.

Release 2.0 keeps the 13 chains. Its spare flops sit on the chain of their
region like any other flop, with D tied, so the chain lengths taken from its
release netlist count them.

Round trip in the pod
=====================

Each destination has a window of 64 flits in releases 1.0 and 1.1 and of 32
flits in release 2.0, and a packet of up to 9 flits is admitted only when it
fits. With every destination active at 256 Gb/s, each window therefore
stalls once its flits stay unacked longer than a bound. In releases 1.0
and 1.1 head-of-line blocking then slows every destination, and in release
2.0 the stalled destination alone. The pod must keep the round trip
within that bound for the port to reach full rate:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - release
     - longest round trip for 256 Gb/s with every destination active
     - longest round trip plus the far end's ack wait
   * - 1.0 and 1.1 (DESTS = 32)
     - 1.54 us
     - 1.76 us
   * - 2.0 (DESTS = 64)
     - 1.23 us
     - 1.47 us

The round trip runs from the admission of a packet at this port to the
release of its slots after the ack, and leaves out the far end's wait to
coalesce the ack. It holds the links and switches of both directions and the
pipelines of both ports. The bound assumes the reset ACK_CFG and PRESCALE on
the far chips (an ack wait of at most 189.4 ns plus the age scan of DESTS + 3
cycles). A longer ack age on the far chips shortens the allowed round trip
by the same time, since only the sum in the last column is fixed. The lnk_port
specification derives the figures (Window and round trip). A longer round
trip does not lose packets, but it lowers the rate of every destination.

In releases 1.0 and 1.1 these bounds hold only where the traffic keeps
every destination near its equal share over each round trip. With uniformly
random destinations they reach full rate only up to about 430 ns of round
trip, and the same port at DESTS = 64 reached it only up to about 30 ns and
carried 114.4 Gb/s at the bound of 1.23 us (record 23). A pod that needs
full rate with random traffic from these releases must spread it over the
destinations at the source, or keep the round trip far shorter.

The wait is at the head of the one injection stream. Release 2.0 removes it
with an injection queue in memories of its own. A destination that waits
for room holds only its own packets, and the others go on. It still misses
256 Gb/s at the bound of 1.23 us with uniformly random destinations. Over
seeds 1 to 256 of the bench's round-trip run, eight windows each way
(``make round_trip_sweep``, record 38):

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 19 21

   * - traffic
     - mean of the windows, lowest seed
     - lowest window
     - windows below 256 Gb/s
     - listed floor (window, mean)
   * - both ways
     - 253.55 Gb/s
     - 234.56 Gb/s
     - 36 of 2,048
     - 220 and 250 Gb/s
   * - one way, far chips send only acks
     - 238.85 Gb/s
     - 202.31 Gb/s
     - every seed
     - 190 and 230 Gb/s

A window is 14,000 core cycles, after 9,000 of warm-up. The figures count
every flit that the PHY port takes, so both ways they include the port's own
acks, about 16% of its flits. One way, the pool stays full of packets for
destinations whose windows wait for acks, the packets of destinations that
could send do not get in, and the PHY port idles in about 4% of its ready
cycles. In the lowest windows one destination holds its whole QUEUE_CAP and
the packet at the head of the injection stream waits behind it. Both ways
most windows carry the full rate that the PHY allows (256.26 Gb/s at 20
ready cycles in 27) and a window falls on such a wait. The listed floors lie
below the lowest windows and means seen, with room; they rest on these runs
and are not proved for every traffic pattern. The bound
still limits each destination to its window per round trip, and the queue
carries a destination that draws more than that only up to its cap (Release
2.0, Function). A pod that needs the full rate at this bound must keep its
traffic spread over the destinations or its round trip shorter. The bench
has not measured how much shorter.

Packets for one destination keep their order in every release. In release
2.0 packets for different destinations may leave in another order than the
fabric injected them, and the chip must not rely on that order.

Protocol limits
===============

Releases 1.0 and 1.1 track 32 chips (DESTS). Packets injected for chips 32 to
63 are accepted, dropped and counted, and flits from those chips are dropped.
Release 2.0 tracks all 64, so it drops no chip for being untracked. After a
loss the packets of one source are not delivered in sequence order, so the
fabric must not rely on that order.

The lnk_port specification (Known limits) lists four limits that the protocol
keeps. The chip and its software handle them as follows:

* A core reset of this port delivers again the packets that it had delivered
  but whose ack had not yet reached their senders (at most 3 per source with
  the reset ACK_CFG, plus those whose ack was in flight or lost). The fabric
  must tolerate these duplicates or reset the port only when its traffic is
  acked.
* After a far chip's port is reset, a delayed offer from this port can
  re-base the far end so that the two ends stay apart. The next packet for
  that chip drives the destination to failure, and the ends come together
  again only when software writes RESYNC for it. Software that watches
  FAILED_LO (and FAILED_HI in release 2.0) handles this case with the others.
* A far chip that sees this port reset four times without an accepted offer
  drops its offers until the far chip itself is reset.
* A consumer behind ``fab_out`` that stops for good stops, through BUSY and
  head-of-line blocking, every chip that has a packet for this one. In
  release 1.0, and in release 1.1 while the busy limit is off, the software
  that owns the consumer clears CTRL.enable on this port. Every sender then
  fails this chip after RETRY_LIMIT + 1 timeouts and goes on with its other
  destinations. RESYNC brings the chip back once its port runs again. With
  the busy limit set, the senders fail the chip by themselves (Busy
  failures).

Release 1.1 adds the limits of its busy limit (Known limits):

* A RESYNC while the consumer is still stalled blocks injection again for a
  while (Busy failures).
* A release 1.0 chip neither sets nor reads the stall flag, so the busy limit
  acts only between release 1.1 chips.
* A cycle of chips whose consumers wait on their own injection stays blocked
  as in release 1.0, until software disables one of the ports. This holds
  for a consumer that stalls for good inside such a cycle too, unless its
  chip was flagged before its own injection began to wait.
* A chip whose consumer waits on its own injection is kept from the stall
  count only while its fabric keeps the refused flit offered. The fabric
  should hold ``fab_in_valid`` high with a flit that ``fab_in_ready`` has
  refused until the port takes it.

Known fault of release 1.0
==========================

At a timeout pick the entry of the destination table and the resend unit each
decide whether the destination fails, one cycle apart and each against
RETRY_LIMIT as it stands in its own cycle. A write that changes RETRY_LIMIT
between the two can split the decision (design review E2). When it lowers the
limit to the destination's retry count, the entry arms a resend while the
resend unit discards the window. The destination is then wedged. Nothing is
admitted for it again, FAILED shows nothing, and its queued packet holds
``fab_in_ready`` low for every destination. The bench run
``+test=limit_write`` on the release 1.0 RTL shows it (record 17). Releases
1.1 and 2.0 fix it, because both units decide from one sample of the limit.

On release 1.0 software avoids the fault by writing RETRY_LIMIT only while no
pick can come, that is after a core reset and before CTRL.enable is first
set, with no RESYNC written in between (step 3 of Software bring-up).
Clearing CTRL.enable is not enough, because the timer scan keeps running
while the port is disabled and a destination whose deadline passes is still
picked (lnk_port specification, Enable).

What rests on estimates
=======================

* The SRAMs have a typical Liberty view only. The constraints derate them by
  10% early and late, twice the 5% of the cells, and every timing figure on a
  path to or from an SRAM is an estimate, in the reports and in the block's
  Liberty models alike.
* The SRAMs' power is what their Liberty views and the stated figures above
  give, so the power and the IR drop are estimates.
* The activity comes from a simulation without cell delays, so glitch power
  is left out.
* One set of RC rules serves the slow and the fast corner, because the kit
  has only one.

Hand-off views
==============

The Makefile builds every view from a checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - merged layout, the SRAMs as empty cells
   * - LEF
     - abstract with the signal pins, M1 to M7 blocked over the outline, and
       the M8 and M9 straps as VDD and VSS pins
   * - Liberty
     - timing model for each mode at SS and FF
   * - netlist
     - final Verilog netlist with scan, proved equal to the RTL with scan held
       off
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the functional and shift modes
   * - reports
     - delay and spread of every Gray pointer bus, and the clock report, at
       both corners, and the slack of every port by the Liberty and LEF
       models against flat timing, for each mode and corner
   * - manifest
     - size and checksum of each file, and the commit that made it

The netlist is proved equal to the RTL in two steps, the synthesized netlist
against the RTL and then the routed netlist against the synthesized one
register by register, with ``scan_mode`` and ``scan_en`` held at 0. The
method is in record 10, and both steps passed on the release in record 14.

Release 1.1 figures
===================

The views of release 1.1 come from its own layout, which the flow of release
1.0 builds from the patched RTL (``make busy_limit_handoff`` puts them in
``build/handoff_busy_limit``). Its LEF must be the LEF of release 1.0, byte
for byte, so a chip placed against 1.0 needs no change of floorplan or
routing. The figures below are of the ECO's layout of bb5dc04 (records 18
and 19), on which the timing models changed only where the patch adds logic
behind the fabric ports, and the abstract check found 0.8 ps at most between
each model and flat timing:

======================================== ===================================
figure                                   release 1.1
======================================== ===================================
setup, sign-off                          +17.7 ps
hold, sign-off, worst                    +8.4 ps
port skew, sign-off                      23.3 ps
static IR drop, VDD / VSS                1.40% / 1.12% (estimate)
power with the workload                  303.4 mW (estimate)
core_clk skew, SS / FF                   50.4 ps / 41.6 ps
core_clk insertion, SS / FF              323.1 ps / 201.5 ps
Gray buses, latest arrival SS / FF       452.7 ps / 250.4 ps
Gray buses, widest spread SS / FF        73.6 ps / 34.5 ps
SLVT share, utilization                  3.1% of 105,032 cells, 66.4%
cells added / removed / resized          2,224 / 1 / 99, none of 1.0 moved
======================================== ===================================

The sign-off of this layout gave SIGNOFF PASS (record 19).

Layouts with the mends
======================

The ten mends of records 34, 37 and 38 (deskew search, both groupings kept
at a marker tie, dedup range check, offers after a failure, heads of length
10 to 15, the deadline of a failed destination, ACKs held per destination in
release and applied before a later control flit of their destination, the
ACK by age near 0xFFFF) are in the RTL of releases 1.0 and 1.1, which are
laid out again (record 38). Both place every pin where
``views/lnk_port.lef`` has it, and their LEFs equal it byte for byte, so no
chip floorplan changes. The timing models in ``views/`` are those of release
1.0's new layout.

======================================== =================== ===================
figure                                   release 1.0         release 1.1
======================================== =================== ===================
setup, flow final (func SS)              +12.7 ps            +6.9 ps
hold, flow final, worst                  +12.2 ps            +12.7 ps
sign-off command                         SIGNOFF PASS        SIGNOFF PASS
core_clk skew, SS / FF                   51.6 / 45.3 ps      42.8 / 33.5 ps
core_clk insertion, SS                   336.5 ps            326.3 ps
Gray buses, latest arrival SS / FF       493.2 / 270.5 ps    467.8 / 256.9 ps
Gray buses, widest spread SS / FF        88.8 / 37.6 ps      69.2 / 32.6 ps
SLVT share, utilization                  9.5% of 132,075,    11.0% of 131,029,
                                         71.9%               72.4%
synthesized cells, registers             106,138, 29,756     105,238, 30,110
abstract against flat timing             within 2 ps         7.4 ps at
                                                             ``phy_tx_valid``
======================================== =================== ===================

The timing model of release 1.1 reads ``phy_tx_valid`` up to 7.4 ps short of
flat timing (setup, shift slow; 4.1 ps in setup at func fast and 3.9 ps in
hold at func slow), against the 2 ps that the abstract check allows. The
model is the lower, so a chip sees less slack at this output than the block
has. Utilization is 71.9% and 72.4% on the frozen outline, above the band of
63 to 69% around the target of 66%: the deskew mend of record 38 adds about
13,000 cells. Both layouts give SIGNOFF PASS (record 38).

Release 2.0
===========

Release 2.0 is release 1.1 at DESTS = 64 with an injection queue, hardened
again. Its ports, port budgets, constraints, clocks, resets and modes are
those of release 1.1, its register map is that of release 1.1 with three
registers added, and the notes above hold for it apart from the points
below. Its first layout, without the queue, passed every check of the
sign-off command but one goal, the throughput at the round-trip bound. The
queue was added for that goal, which lifted the RTL freeze, and the first
pass with the queue is under way (Open items).

Outline and pins
----------------

The outline is a new rectangle of aspect 1.4, taller than wide, with the long
edges west and east, at 66% utilization. The first layout, without the
queue, had a die of 243.594 x 340.200 um (82,869 um2), at 66.1% (record 27).
The queue's 4 macros add 5,618 um2, and the outline is set again from the
measured area of a first layout with the queue: die 262.602 x 366.930 um
(96,357 um2), core 260.442 x 364.770 um, 1.08 um on each side, at 66.1% in
the first full pass (record 32). It is frozen with the RTL. The LEF differs from that of releases 1.0 and
1.1, and a chip planned against them must be floorplanned again. Every
interface keeps its edge, its layer, its pitch and the order of its pins,
and the regions are placed again along the new edges. The PHY transmit pins
now take a region of 40 um centred on the street of the retransmit banks in
the south field. ``make pod64_pin_map`` makes
the table below again from the LEF in ``views/pod64`` and compares it with
these notes.

.. list-table:: lnk_port, 262.602 x 366.93 um
   :header-rows: 1
   :widths: 9 51 7 8 9 8 8

   * - edge
     - ports, in order
     - pins
     - layer
     - pitch (um)
     - from (um)
     - to (um)
   * - west
     - ``phy_tx_data[0:255]``, ``phy_tx_valid``, ``phy_tx_ready``
     - 258
     - M4
     - 0.096
     - 73.36
     - 98.03
   * - west
     - ``rx_data3[0:31]``, ``rx_clk3``, ``rx_rst_n3``, ``rx_valid3``, ``rx_data3[32:63]``
     - 67
     - M4
     - 0.096
     - 222.44
     - 228.78
   * - west
     - ``rx_data2[0:31]``, ``rx_clk2``, ``rx_rst_n2``, ``rx_valid2``, ``rx_data2[32:63]``
     - 67
     - M4
     - 0.096
     - 267.85
     - 274.19
   * - west
     - ``rx_data1[0:31]``, ``rx_clk1``, ``rx_rst_n1``, ``rx_valid1``, ``rx_data1[32:63]``
     - 67
     - M4
     - 0.096
     - 303.85
     - 310.19
   * - west
     - ``rx_data0[0:31]``, ``rx_clk0``, ``rx_rst_n0``, ``rx_valid0``, ``rx_data0[32:63]``
     - 67
     - M4
     - 0.096
     - 320.08
     - 326.41
   * - north
     - ``scan_mode``, ``scan_en``, ``scan_in[0:12]``, ``scan_out[0:12]``, ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``
     - 113
     - M5
     - 0.096
     - 90.92
     - 101.68
   * - east
     - ``fab_in_data[0:255]``, ``fab_in_chip[0:5]``, ``fab_in_len[0:3]``, ``fab_in_valid``, ``fab_in_ready``
     - 268
     - M4
     - 0.096
     - 232.24
     - 257.87
   * - east
     - ``fab_out_data[0:255]``, ``fab_out_chip[0:5]``, ``fab_out_len[0:3]``, ``fab_out_valid``, ``fab_out_ready``
     - 268
     - M4
     - 0.096
     - 282.73
     - 308.36


Function
--------

* Every chip of a 64-chip pod is reachable. FAILED_HI, BUSY_FAILED_HI and
  PATH_INIT_HI serve destinations 32 to 63 (Software bring-up, Busy
  failures).
* Injected packets wait in an injection queue of 512 flits (128 chunks of 4
  flits), and the port sends from any destination whose window has room.
  Order per destination is kept, and order across destinations is free.
* ``fab_in_ready`` falls when the queue is full, when the packet at the head
  of the stream is for a destination that holds QUEUE_CAP chunks or more,
  and for a few cycles while reads of the queue hold two writes back. The
  lnk_port interface gives the full rule (Injection in release 2.0).
* QUEUE_CAP (0x038, 32 chunks at reset, a quarter of the queue), QUEUE_LEVEL
  (0x03C, read only) and the counter TX_QUEUE_FREED (0x144) are new. A
  destination that fails drops its queued packets, each counted in
  TX_QUEUE_FREED and TX_DROPPED_PACKETS, and a RESYNC keeps them.
* The queue's 4 macros count 5 mW each for IR analysis, 20 mW in all.
* Each window holds 32 flits, so the pod must keep the round trip within
  1.23 us instead of 1.54 us for each destination's full share (Round trip
  in the pod).
* The dedup clear walk after a core reset takes 64 cycles (Resets).
* The function is that of release 1.1, including the busy limit and the fix
  of the known fault of release 1.0.

Spare cells
-----------

About 1% of the cells of release 2.0 are spares for a change in metal alone
after tapeout: two-input gates, inverters, buffers, a multiplexer made of an
AO22 with a spare inverter on its select, and scan flops. They are spread
over every region of standard cells, placed before the other cells and
fixed, and they count in the utilization. Every gate input is tied through a
tie cell. Each spare flop takes its clock from the nearest leaf of its
region's clock tree and sits on its region's scan chain with D tied (Scan).

The counts below are those of the first full pass with the queue (record
32). There are 106 clusters of 12 cells, 1,272 cells in all, and placement
repair gave each tied input a tie-low cell of its own. Instance names start
with ``spareNNN_`` (``spare017_nand1``, ``spare017_flop0``), and the positions
are in the DEF of the hand-off. ``scripts/spare_report.py`` counts them by
region from the routed DEF. The south field, which takes in the queue's
pairs, ends at y = 268.70 um and the north band starts at y = 281.62 um,
both from the die's lower edge.

.. list-table:: Spare cells by region
   :header-rows: 1

   * - region
     - clusters
     - tie high
     - tie low
     - inverter
     - buffer
     - NAND2
     - NOR2
     - AO22
     - scan flop
     - cells
   * - north band
     - 28
     - 28
     - 308
     - 56
     - 28
     - 56
     - 56
     - 28
     - 56
     - 616
   * - spine
     - 7
     - 7
     - 77
     - 14
     - 7
     - 14
     - 14
     - 7
     - 14
     - 154
   * - south field
     - 71
     - 71
     - 781
     - 142
     - 71
     - 142
     - 142
     - 71
     - 142
     - 1562
   * - all
     - 106
     - 106
     - 1166
     - 212
     - 106
     - 212
     - 212
     - 106
     - 212
     - 2332

Hand-off
--------

Release 2.0 gets a hand-off set of its own beside those of releases 1.0 and
1.1, with its own LEF, timing models, SDC by mode and Gray and clock reports,
under names that no file of release 1.0 or 1.1 shares (``build/handoff_pod64``,
committed views in ``views/pod64``). ``make pod64_handoff`` builds the whole
set: GDS, LEF, the four timing models, netlist, SPEF at both corners, SDC by
mode, the Gray, clock and abstract reports and the manifest. The abstract
agrees with flat timing within 0.7 ps, and the manifest of the release run
names the clean commit 75953db (record 30). Figures of that layout, the
first one, without the injection queue:

======================================== ===================================
figure                                   release 2.0
======================================== ===================================
setup, sign-off                          +11.6 ps
hold, sign-off, worst                    +12.3 ps
port skew, sign-off                      17.8 ps (core_clk)
static IR drop, VDD / VSS                1.95% / 1.25% (estimate)
power with the workload                  315.9 mW (estimate)
core_clk skew, SS / FF                   45.8 ps / 36.0 ps
core_clk insertion, SS / FF              326.5 ps / 198.6 ps
Gray buses, latest arrival SS / FF       478.6 ps / 261.0 ps
Gray buses, widest spread SS / FF        74.5 ps / 35.2 ps
SLVT share, utilization                  4.5% of 126,440 cells, 66.1%
synthesized cells, registers             102,768, 29,153
======================================== ===================================

The sign-off figures are from records 28 and 30, which gave the same ones on
the same layout, the clock and Gray figures from the project's reports on it
(records 27 and 30). The layout with the injection queue and the ten
mends of records 34, 37 and 38 builds the whole set (``make pod64_handoff``);
its abstract agrees with flat timing within 2 ps:

======================================== ===================================
figure                                   release 2.0 with the queue
======================================== ===================================
setup, flow final (func SS / shift SS)   **-31.2 ps** / +180.5 ps
hold, flow final, worst                  +12.1 ps
sign-off slack and electrical            setup **-25.4 ps**, hold +10.1 ps;
                                         electrical passes
core_clk skew, SS / FF                   48.8 ps / 35.2 ps
core_clk insertion, SS                   371.4 ps
Gray buses, latest arrival SS / FF       476.4 ps / 279.2 ps
Gray buses, widest spread SS / FF        80.5 ps / 34.9 ps
SLVT share, utilization                  6.6% of 180,447 cells, **71.1%**
synthesized cells, registers             140,415, 37,630
======================================== ===================================

The flow, clock and Gray figures are from the layout and the project's
reports on it (record 38). The layout misses setup at the dedup range check
and its utilization band, and the whole sign-off command has not run on it,
so release 2.0 is not signed off; the pending list of the sign-off gives the
figures. The pin placer moved the pins within their regions again; the table
of Outline and pins gives the new places.

Open items
==========

* core_clk has 50.4 ps of skew at SS by the clock report, against the limit of
  60 ps (record 14). The sign-off command's own skew figure is 36.5 ps. The
  margin of 9.6 ps is just under the 10 ps that we aimed at, and the skew has
  moved by about 12 ps from one placement to the next (record 11), so every
  new layout must be measured again.
* Shift-mode hold at FF is the thinnest slack of the block, +8.8 ps at
  sign-off (record 14). The path runs from ``fab_in_data[162]`` to its
  injection register, so it holds only while the chip keeps the minimum
  input delay of 0 in the shift mode.
* SRAM timing and power rest on typical-only views and the stated macro
  power, so those figures are estimates (What rests on estimates).
* The timing models were checked against flat timing in a wrapper, and the
  slack of every timed port, the asynchronous resets aside, agreed within
  0.8 ps (record 14). Pin access through the M1 to M7 obstruction was shown
  by the trial top of record 16 (Outline and pins). That top was checked by
  the router's rules only, with the block at R0, so no DRC deck, antenna
  check or mirrored placement has run on it.
* The protocol keeps the four limits of the lnk_port specification (Known
  limits), and release 1.1 those of its busy limit, handled as in Protocol
  limits above.
* None of these is a sign-off item: the release run of the sign-off command
  passed every check that applies (record 15).

Release 2.0 is signed off on its layout with the injection queue: the
whole sign-off command gave SIGNOFF PASS lnk_port_pod64 with 29 checks
passed, and every project check passes (record 33). The whole sign-off of
its first layout, without the queue, had given SIGNOFF OPEN with one open
item, the throughput at the round-trip bound (114.38 Gb/s sent against the
goal of 256; records 28 and 30); with the queue the same run sends 256.26
Gb/s and receives 256.08. The release run of all three releases on one clean
commit has not been made on this layout. These items stay open, none of
them a sign-off item:

* The synthesized count is 121,174 cells against the budget of 108,000,
  and record 31 gives the planned remedy, which changes the frozen RTL. The
  sign-off command ran at this size with 17 to 20 GiB in use on the machine
  when looked at (record 33).
* With the fabric offering a little less than the PHY takes, the two banks
  of the queue hold ``fab_in_ready`` low about twice as often as four would,
  and the PHY sent 253.91 to 255.32 Gb/s in an extra bench scenario (record
  31). The locked runs are not affected.
* The timeout to the first resent flit is 12 cycles, the goal's limit,
  against 11 without the queue.
* Placed timing misses its aim of about 5% of the period by 77.4 ps, and
  global routing leaves 60 edges over the adjusted capacity before detailed
  routing, each with free tracks (record 32); the flow and the router close
  both.
* Survivor 7 of the sign-off command's mutant draw is caught only by the
  RTL's assertions, in the bench run ``pair_dest`` (record 33).
* The Gray read buses meet 500 ps at SS with 27.7 ps to spare only because
  their launch flops are LVT (record 33); a new layout needs the same ECO
  round or a shorter core_clk tree.
