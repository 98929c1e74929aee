RTL freeze, frozen outline and the ECO stage
============================================

With the RTL frozen, the outline was computed from the routed area of record
03 (16,949 um2 of cells and 415 um2 of taps, 32,455 um2 of macros) for 66%
utilization at aspect 1.4: a core of 232.20 x 325.08 um in a die of 234.36 x
327.24 um (76,693 um2). Synthesis now keeps every register by its RTL name,
and the constraints name the lane buffer entries correctly.

The full flow on that outline took 5 min 40 s from floorplan to GDS. Placed
there were 93,157 standard cells, routed 103,008 (16,947 um2), 66.0% of the
core with taps and macros. Routing left no edge short of tracks and no router
DRC violation. Final timing after extraction missed by a hair:

.. code-block:: text

   func  slow  setup wns     -4.4 ps, tns       -4.4 ps, hold wns     29.8 ps
   shift fast  setup wns    329.4 ps, tns        0.0 ps, hold wns     -0.9 ps

The last misses are fixed by a scripted ECO stage on the routed database
(``flow/eco.tcl``): it extracts the layout, times both modes at SS and FF,
repairs with 5 ps margins, legalizes only new and resized cells and reroutes
the nets that changed. It resized 3 cells and added 4 hold buffers on the
fabric input paths, and rerouted 14 nets:

====== ====== ================= ================= =============== ===============
mode   corner setup WNS before  setup WNS after   hold WNS before hold WNS after
====== ====== ================= ================= =============== ===============
func   SS     -4.4              +7.8              +29.8           +33.0
func   FF     +139.0            +138.9            +11.0           +13.1
shift  SS     +131.1            +131.1            +6.4            +21.5
shift  FF     +329.4            +329.4            -0.9            +5.8
====== ====== ================= ================= =============== ===============

The full sign-off run (record 06), which read the layout before the ECO,
then found 9 pins of the scan_mode reset-gating net over the 320 ps slew
limit. Case analysis holds scan_mode in both modes, so repair had passed over
it. The ECO now runs one design repair with that hold lifted, which added 12
buffers; after re-extraction no pin is over the limit.
