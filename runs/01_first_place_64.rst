First placement at 64 destinations
==================================

The first full-size run took the RTL with 64 destinations through synthesis,
floorplan, scan swap, pins, power grid, global placement, stitching and
detailed placement, and timed it at SS with 5% OCV and the locked
uncertainty, clocks ideal.

Synthesis gave 115,244 standard cells and 33 macros, with 28,138 registers.
After placement there were 128,712 standard cells and 14,222 taps, at 73.9%
utilization of a 226.64 x 317.52 um core. Trial global routing used 20.3% of
the routing resource with no overflow.

Without repair the placed design missed 740 ps badly:

.. code-block:: text

   wns -249.5 ps
   startpoint u_tx_core.u_inject.drop_left
   endpoint   u_tx_core.u_arb.a_flit[*]   (256-bit select into stage A)

One setup repair pass in detailed placement rebuilt about 540 small cones
and closed it:

=========================== ============ ============
figure                      before       after
=========================== ============ ============
setup WNS, core_clk (ps)    -249.5       +32.7
setup TNS (ps)              n/a          0
hold WNS, ideal clocks (ps) n/a          +28.9
worst rx_clk slack (ps)     n/a          +268
=========================== ============ ============

The ten worst paths after repair were the CRC stage of the egress
(``u_arb.a_flit`` to ``u_arb.e_crc_high``), the release walk
(``u_release.walk_seq`` to ``u_release.resync_index``) and the delivery
port (``fab_out_ready`` to the receive buffer's output FIFO), all within
42 ps of each other.

The cell count decided the next step. 115,000 synthesized cells is above what
the sign-off command fits on this machine at one level, and 129,000 placed
cells is far from the planned 80,000, so the destination count was taken down
(record 02).
