Trial top routed to the LEF abstract
====================================

The release LEF blocks M1 to M7 over the whole outline of lnk_port, and each
group of signal pins is packed on every second track (0.096 um), as the
integration notes describe (Outline and pins). No top had been routed to it,
so we built a small trial top with ``make trial_top`` to show that a chip can
reach every pin. The router connected all 1,175 signal pins on M1 to M7 with
no violation and no open net.

Set-up
------

``scripts/trial_top.py`` reads the committed ``views/lnk_port.lef`` and
writes ``lnk_trial_top``, whose only cell is the block (``u_lnk_port``), with
one top port for each of its 1,175 signal pins. The LEF declares VDD and VSS
as power and ground pins on the M8 and M9 straps. They stay out of the
netlist and join the top's VDD and VSS supply nets by global connection. The
top has no grid, so the router draws nothing on them. ``flow/trial_top.tcl``
then reads the ASAP7 technology LEF and the block's LEF (no cell LEFs, since
the top has no cells), makes the die and the platform's tracks, places the
block fixed at R0, places the top pins, and runs global and detailed routing
on M1 to M7 with 8 threads.

Each group of block pins gets its top pins on the same edge, on the same layer
and in the same order, centred on the group at twice its pitch (0.192 um). At
the block's own pitch every wire could run straight along its track. At twice
the pitch every wire but the middle few must leave its track in the channel,
so the router has to turn and drop vias right beside the packed pins, which
is where access to them would fail.

=========== ===== ===== ====================== ======================
edge        pins  layer block pins (um)        top pins (um)
=========== ===== ===== ====================== ======================
west, PHY   258   M4    62.604 to 87.276       50.268 to 99.612
west, lanes 4x67  M4    191.148 to 301.068     187.980 to 304.236
north       113   M5    72.492 to 83.244       67.116 to 88.620
east, in    268   M4    179.148 to 204.780     166.332 to 217.596
east, out   268   M4    249.324 to 274.956     236.508 to 287.772
=========== ===== ===== ====================== ======================

Positions are in the top's coordinates, along the edge. Each lane group keeps
its own centre.

Channel
-------

The block is 234.36 x 327.24 um. The widest group has n = 268 pins at p =
0.096 um. With top pins at 2p, the k-th pin from the centre jogs from k·p to
2k·p, so the outermost wire moves n·p/2 = 12.9 um along the edge, and at most
n/4 = 67 wires of one direction jog past any one point. On M5 alone (0.048 um
pitch) they need 3.2 um of channel. We took 8.64 um, the least common
multiple of the M1 to M7 track patterns (0.036, 0.048 and 0.064 um, and the
0.270 um pattern of M2). The block's origin then lies on every layer's track
grid, so its pins stay on the top's tracks. The die is 251.64 x 344.52 um.

Results
-------

==================================== ================================
figure                               value
==================================== ================================
signal nets                          1,175
global route overflow                0 (1.0% of the tracks used)
router violations, final iteration   0 (115 in the first)
separate DRC check of the route      0
open nets                            0
wire length                          15,955 um
vias                                 3,734
layout session, wall                 0.5 s
``make trial_top`` with the picture  1.4 to 1.6 s (two clean runs)
==================================== ================================

The router's summary:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 115.
   Viol/Layer          M3     V3     M4     V4     M5     V5
   Cut Spacing          0     25      0      4      0      1
   Metal Spacing        1      0     16      0      1      0
   Short                4      0     51      0     12      0
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 15955 um.
   Total wire length on LAYER M1 = 173 um.
   Total wire length on LAYER M2 = 1059 um.
   Total wire length on LAYER M3 = 2739 um.
   Total wire length on LAYER M4 = 6997 um.
   Total wire length on LAYER M5 = 2936 um.
   Total wire length on LAYER M6 = 1445 um.
   Total wire length on LAYER M7 = 603 um.
   Total number of vias = 3734.

and the summary that the layout step writes (``build/trial_top/summary.rpt``):

.. code-block:: text

   die                251.64 x 344.52 um, channel 8.64 um
   top pins           1175, at 0.192 um in each group
   signal nets        1175
   router violations  0
   checked violations 0
   open nets          0
   wire length        15963.3 um
   vias               3734

Its wire length counts the router's small metal patches too. The violations
of the first iteration (mostly shorts on M4 and cut spacing on V3) were gone
by the sixth. An open net is one whose pins and wires do not form one piece
of metal, counted from the shapes in the database. In a scratch session on
the routed DEF, removing one net's wire gave 1 open net, and moving the block
0.06 um east gave 639 (the 526 west and 113 north pins), so the count sees a
gap at a pin. The layout tool's own wiring check, run by hand on the same
DEF, also found no fault. The step fails on any violation or open net.

Pin access
----------

Every pin is entered by a straight wire on its own layer, M4 on the west and
east edges and M5 on the north edge. The wire reaches 0.024 um into the
outline, inside the pin's 0.084 um, and no via overlaps the block. The
fan-out turns close to the pins, with 778 vias within 0.5 um of the block's
edge and 107 within 0.1 um. Only 5 nets run straight without a via.

A chip must therefore approach each pin from outside the outline on the pin's
own layer. A via down onto a pin, or a wire from above, is blocked by the
obstruction on M1 to M7.

The picture is ``runs/lnk_port_trial_top.png`` (whole die, 600 x 782 px).
The block shows its M8 and M9 supply straps, and the fan-outs are the short
coloured bands in the channels.

What was not checked
--------------------

* The top has no GDS, so no DRC deck has run on it. The only checks are the
  router's own and the separate check of its rules, which read the
  technology LEF.
* The router's check also noted 15 via cuts at tight line ends under a
  stricter reading of the end-of-line rules, which it does not count as
  violations, and none at a line end near the block. We did not locate them.
* Antennas: neither the technology LEF nor the abstract has antenna data.
* The supply: VDD and VSS are joined in the database only. No grid of the top
  meets the M9 straps.
* Timing, and mirrored placements of the block. The block was placed at R0
  only.
* Other arrangements of the top pins, such as the block's own pitch or pins
  spread over a whole edge.
