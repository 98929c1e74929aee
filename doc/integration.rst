==================
Integration notes
==================

lnk_port is a flat hard block with 33 SRAM macros. It sits with its west edge
against the PHY and its east edge across a channel from the fabric switch.
The ports and registers are specified in the interface document, and the
reasons for the figures below in the specification.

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
     - west edge, each in the middle of its lane's pins
   * - apb_clk
     - 100 MHz
     - system management
     - north edge

The six clocks are asynchronous to each other, and the block handles every
crossing itself. In the shift mode every clock runs at 100 MHz on its own
port. Every clock must run while its own reset and any reset it has to see are
asserted (core_clk, the four rx clocks and apb_clk for ``core_rst_n``). A lane
whose clock is stopped during a core reset does not flush its elastic buffer
and needs its own reset once its clock runs.

Resets
======

Each domain has its own asynchronous active-low reset, synchronized inside.
The resets can be asserted in any order and together.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - note
   * - core_rst_n
     - 30 ns
     - seen by apb_clk and every rx_clk, 41 core_clk cycles
   * - rx_rst_n0 to rx_rst_n3
     - 3.01 ns
     - 3 rx_clk cycles at the slow end of the ppm band, 5 core_clk cycles
   * - apb_rst_n
     - 30 ns
     - 3 apb_clk cycles

After ``core_rst_n`` rises the core clears its dedup bitmaps in DESTS cycles
(32), and the port cannot run before that ends (at most 25.9 ns after release,
shown in STATUS[9]). Registers answer with ``apb_pslverr`` until 2 core cycles
plus 3 apb_clk cycles after ``core_rst_n`` rises. A core reset also makes
every lane drop lock and lock again. A lane locks within two marker intervals
of the far-end PHY, and traffic on the link counts only three marker
intervals after the four lanes show locked. A core reset loses the packets
held in the port, and the far ends see a new session from it.

Software bring-up
=================

1. Release ``apb_rst_n``, ``core_rst_n`` and the lane resets, each held for its
   minimum length with its clocks running.
2. Poll STATUS until the clear walk is done (bit 9 low). An access rejected
   with ``apb_pslverr`` just after the core reset is retried. Every register
   access takes 5 apb_clk cycles.
3. Write CHIP_ID. Set TIMEOUT, PRESCALE, RETRY_LIMIT, ACK_CFG, PATH_INIT_LO
   and PATH_INIT_HI if the reset values do not suit, and AM_INTERVAL to the
   far-end PHY's marker interval. AM_INTERVAL and the session can be written
   only while enable is 0.
4. Write CTRL with enable set and the session equal to the previous session
   plus one, modulo 8. Software keeps the session across every core reset of
   the port. After power-up any value will do.
5. Check that STATUS shows the four lanes locked (bits 3 to 0) and enable
   (bit 8), then wait three marker intervals before traffic on the link
   counts.

Software clears a destination's path-failed marks through PATH_CLEAR and
brings a failed destination back through RESYNC. FAILED_LO shows the failed
destinations. Enable should be cleared only while no packet is in progress,
because it stops the PHY port and injection at once. Test mode pins
``scan_mode`` and ``scan_en`` are tied low in functional operation.

The port tracks 32 chips (DESTS). Packets injected for chips 32 to 63 are
accepted, dropped and counted, and flits from those chips are dropped. After
a loss the packets of one source are not delivered in sequence order, so the
fabric must not rely on that order. The specification lists the known limits
of the protocol (Known limits). Those that the chip and its software must
handle are these:

* A core reset of this port delivers again the packets that it delivered but
  whose ack had not yet reached their senders. The fabric must tolerate these
  duplicates or reset the port only when its traffic is acked.
* A consumer behind ``fab_out`` that stops for good stops, through BUSY and
  head-of-line blocking, every chip that has a packet for this one. The
  software that owns the consumer clears CTRL.enable on this port. Every
  sender then fails this chip after RETRY_LIMIT + 1 timeouts and goes on with
  its other destinations. RESYNC brings the chip back once its port runs
  again.
* A far chip that sees this port reset four times without an accepted offer
  drops its offers until the far chip itself is reset.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - edge
     - ports
   * - west, north half
     - ``rx_clk<i>``, ``rx_rst_n<i>``, ``rx_data<i>``, ``rx_valid<i>``
   * - west, south half
     - ``phy_tx_data``, ``phy_tx_valid``, ``phy_tx_ready``
   * - east, north half
     - ``fab_out_*``
   * - east, south half
     - ``fab_in_*``
   * - north
     - ``apb_*``, ``core_clk``, ``core_rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - south
     - none

The outline is a rectangle of aspect 1.4, taller than wide, near 227 x 318 um,
fixed at RTL freeze from the measured area. Pins of one lane are grouped,
and every edge has a pin pitch of at least 0.59 um.

Hand-off views
==============

The Makefile builds every view from a checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - merged layout, macros included
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and the M8 and M9 power
       straps
   * - Liberty
     - timing model at SS and FF, one per corner
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the functional and shift modes
   * - Gray report
     - delay and spread of every Gray pointer bus at both corners

Constraints by mode
===================

Functional mode (``func``):

* core_clk 740 ps, rx_clk0 to rx_clk3 999.7 ps, apb_clk 10 ns, all in
  asynchronous groups.
* Setup uncertainty 22 ps on core_clk, 30 ps on the rx clocks, hold 8 ps.
* Input delay 350 ps on each lane against its own rx_clk, 300 ps on the PHY
  transmit port, 370 ps in and out on the fabric ports, 5 ns on APB.
* Every crossing has a maximum delay of 500 ps with the hold check cut.
* ``scan_mode`` and ``scan_en`` held at 0.

Shift mode (``shift``):

* Every clock 10 ns on its own port.
* ``scan_mode`` and ``scan_en`` held at 1.
* 3 ns input and output delay on every port.

Port budgets count from the mean clock arrival at the block's registers, so
the block's insertion delay (at most 380 ps) does not enter them. The chip
balances its own clock arrival at the block's clock pins against its
registers with the block's insertion delay from the Liberty view. Every
register on a port path lies within 30 ps of its domain's mean arrival.

Power
=====

* The block has a VDD and VSS mesh on M8 and M9. The chip connects to the M9
  straps.
* The block's IR analysis feeds each net at points on the M9 straps on a 50 um
  pitch, standing for the die's bumps, and holds the static drop to 2% of the
  supply from those points down.
* The chip's own drop down to those points adds to the block's, so the chip's
  budget must leave room for it.
* Each active fakeram_256x128 counts 5 mW and each smaller macro 2 mW in the
  analysis. The cells' power comes from the sustained workload's activity.
* M1 to M7 carry signals only, and M8 and M9 power only.
