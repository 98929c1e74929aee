Clock skew margin
=================

The sign-off layout of record 07 met the 60 ps skew limit of core_clk at SS
by 1.1 ps. Skew here is what ``make clock_report`` measures on the extracted
layout: the latest late arrival less the earliest early arrival over the
register and SRAM clock pins of a domain, with the OCV derates taken out.
Insertion delay is the latest late arrival.

Cause
-----

The clock report of the record 07 layout named the two ends:

.. code-block:: text

   core_clk  266.2  325.1  58.9  u_rx_core.u_deskew.g_fifo[3].g_entry[0].data[46]$_DFF_P_/CLK,
                                 u_rx_core.u_rx_buffer.g_bank[1].g_macro[0].u_ram.u_macro/clk

The four latest sinks of the domain were receive buffer SRAMs (322 to 325
ps), and the 33 SRAMs arrived between 1 ps before and 36 ps after the
register mean. The clock stage used to take the SRAM clock pins off their
nets before the tree was built and then hang each SRAM on a BUFx12 beside
its pin, fed from the net above the leaf buffer of its nearest register. Six
of the receive buffer SRAMs came onto one such net, driven by a BUFx8 that
stands 70 to 115 um from their buffers:

.. code-block:: text

   Fanout   Cap   Slew  Delay    Time
        8  33.6   47.7   47.4   184.5 ^ clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_L)
       15  41.0   75.9   65.0   249.5 ^ clkbuf_6_23__f_core_clk/Y (BUFx8_ASAP7_75t_L)
        1  25.2   38.5   73.4   322.9 ^ sram_clock_buffer_5/Y (BUFx12_ASAP7_75t_L)
                  29.2    2.2   325.1 ^ u_rx_core.u_rx_buffer.g_bank[1].g_macro[0].u_ram.u_macro/clk

That net carried 24 fF of wire and 41 fF in all, so its slew rose to 76 ps,
and each SRAM buffer then took 73 ps against 30 to 48 ps for a register
leaf. At the clock tree stage the latest registers also hung on that net.
The tree builder saw none of this, because the SRAMs joined after it had
finished.

The early end is set by registers behind clock gates. Even without derates
the early and late arrival at one core_clk pin differ by up to 18 ps at SS,
because Liberty gives every clock pin a range of capacitance. The difference
is largest behind the gates, and it is part of the measured skew.

Fix
---

``flow/cts.tcl`` no longer moves the SRAM clock pins. They stay on their
nets through clock tree synthesis, and the builder gives each SRAM a leaf
buffer of its own (33 leaves with one load each) and balances it with the
registers. Leaves now drive at most 32 clock pins (``-sink_clustering_size
32``) in place of the builder's own 64, which narrows the arrivals at the
cost of one or two more buffer levels. The core_clk tree then has 1,041 and
1,334 buffers on the two placements below, against 865 and 871 with the old
stage (its SRAM buffers counted).

Trials at the clock tree stage, on the placement of record 07 and with
placement parasitics, gave for core_clk at SS and FF:

============================================ ============= ============== ================
clock stage                                  skew (ps)     mean arrival   setup WNS SS
                                                           SS (ps)        (ps)
============================================ ============= ============== ================
as in record 07                              68.6 / 46.5   293.0          +26.5
SRAM pins buffered before the tree (BUFx12)  37.3 / 38.5   322.1          +18.5
SRAM pins buffered before the tree (BUFx16f) 41.7 / 36.5   311.5          +16.9
SRAM pins left on their nets                 42.8 / 43.3   287.4          +20.8
the same, leaves of at most 32 pins          29.3 / 26.2   321.5          +16.8
============================================ ============= ============== ================

A tighter ``-max_skew`` (30 ps) changed nothing: the builder reported the
tree's own skew and a routing reserve of 24 ps as passing, so it bounds only
the skew that the builder spends on purpose. Routed, the pre-buffered SRAMs
gave 45.1 / 38.5 ps with 342 ps of insertion. With the SRAM pins left on
their nets but no leaf limit, the routed skew was 42.9 / 38.4 ps on the
record 07 placement, where one transmit window path missed setup at SS by
17.8 ps, and 47.5 / 32.4 ps on the rebuild described below. Leaves of at
most 40 pins gave 46.4 / 35.2 ps with 362.8 ps of insertion on the record 07
placement, and 55.5 / 43.8 ps on the rebuild, so the limit stays at 32.

Results
-------

Each layout below went through routing, the ECO and the final stage, and was
measured by ``make clock_report`` on its extracted SPEF. Two placements were
used: the one of record 07, and a rebuild from synthesis of the current RTL,
which carries the two-line fixes in ``lnk_dest_table.sv`` and
``lnk_resend.sv``. On each, the old clock stage is set against the new one.

Skew and insertion delay, in ps:

========= ====== ========== ========== ========== ========== =========== =========== =========== ===========
domain    corner skew       skew       skew       skew       insertion   insertion   insertion   insertion
                 rec. 07    rec. 07    rebuild    rebuild    rec. 07     rec. 07     rebuild     rebuild
                 old        new        old        new        old         new         old         new
========= ====== ========== ========== ========== ========== =========== =========== =========== ===========
core_clk  SS     58.9       38.3       46.6       38.0       325.1       332.9       318.6       335.4
core_clk  FF     39.9       30.0       42.2       28.3       196.9       203.9       198.6       202.2
rx_clk0   SS     15.7       17.1       14.2       14.2       147.0       138.3       124.6       123.9
rx_clk0   FF     9.5        12.4       9.1        9.0        86.9        83.2        73.5        72.8
rx_clk1   SS     17.5       18.5       15.0       14.7       138.4       142.5       137.2       137.6
rx_clk1   FF     12.5       10.9       11.2       10.3       83.6        83.4        81.9        81.5
rx_clk2   SS     19.9       21.3       19.2       19.2       121.1       122.2       139.2       138.2
rx_clk2   FF     11.9       13.2       11.3       11.5       71.4        72.4        82.1        81.6
rx_clk3   SS     14.2       13.9       17.8       13.3       150.5       127.6       146.7       146.4
rx_clk3   FF     10.8       7.7        8.1        7.4        88.6        74.3        86.3        86.3
apb_clk   SS     5.3        5.5        5.6        4.9        102.6       101.8       110.9       110.2
apb_clk   FF     3.3        3.5        3.7        3.3        57.9        57.5        62.8        62.4
========= ====== ========== ========== ========== ========== =========== =========== =========== ===========

Worst functional slack of each clock's own paths after extraction, in ps:

========= ====== ========== ========== ========== ========== ========== ========== ========== ==========
domain    corner setup      setup      setup      setup      hold       hold       hold       hold
                 rec. 07    rec. 07    rebuild    rebuild    rec. 07    rec. 07    rebuild    rebuild
                 old        new        old        new        old        new        old        new
========= ====== ========== ========== ========== ========== ========== ========== ========== ==========
core_clk  SS     +4.7       -5.6       +16.0      +8.7       +39.9      +40.2      +35.6      +36.7
core_clk  FF     +147.4     +136.0     +156.1     +163.3     +13.3      +12.4      +12.3      +12.8
rx_clk0   SS     +272.7     +290.0     +326.1     +288.5     +43.9      +44.5      +39.2      +40.4
rx_clk0   FF     +496.1     +484.7     +495.7     +488.6     +13.4      +14.1      +12.1      +14.3
rx_clk1   SS     +207.4     +299.8     +304.1     +272.0     +50.2      +44.3      +49.5      +49.9
rx_clk1   FF     +459.3     +461.8     +471.3     +463.5     +13.7      +14.1      +14.1      +15.5
rx_clk2   SS     +231.1     +269.4     +301.3     +254.2     +39.7      +38.0      +49.6      +42.5
rx_clk2   FF     +462.8     +458.3     +455.9     +456.0     +14.0      +13.5      +12.5      +14.4
rx_clk3   SS     +266.1     +277.9     +317.8     +262.2     +42.8      +45.7      +50.0      +49.1
rx_clk3   FF     +463.4     +443.6     +463.1     +456.0     +14.0      +12.8      +14.4      +13.9
apb_clk   SS     +4369.3    +4362.3    +4392.6    +4378.0    +56.5      +56.6      +41.2      +56.4
apb_clk   FF     +4672.5    +4668.3    +4680.0    +4675.3    +19.5      +19.5      +15.7      +18.8
========= ====== ========== ========== ========== ========== ========== ========== ========== ==========

Shift-mode hold at FF, the closest of that mode, read +5.6, +12.4, +12.1
and +3.3 ps in the same order. Detailed routing ended with no violation in
every run, and the global routes of the new stage had no edge short of
tracks.

With the new stage, core_clk keeps at least 21.7 ps of margin at SS and
30.0 ps at FF on both placements, and every other domain keeps more than 38 ps. The
largest insertion delay is 335.4 ps, 44.6 ps under its limit. The skew of
the old stage moved by 12.3 ps between the two placements, far more than the
1.1 ps of margin that it had.

On the released layout
----------------------

The runs above came before the grid change of record 14, which places the M5
straps every 5.4 um. With the same clock stage, the released layout gave more
skew than either routed trial, because the placement moved:

========= ====== ========== ============
domain    corner skew (ps)  insertion
                            (ps)
========= ====== ========== ============
core_clk  SS     50.4       323.1
core_clk  FF     41.6       201.5
rx_clk0   SS     14.0       150.3
rx_clk1   SS     17.0       140.4
rx_clk2   SS     20.4       136.7
rx_clk3   SS     20.9       135.1
apb_clk   SS     5.0        111.2
rx_clk0-3 FF     12.5 worst 88.5 worst
apb_clk   FF     3.1        62.7
========= ====== ========== ============

The ends have moved away from the SRAMs (286.1 to 316.0 ps at SS). The
earliest sink is a deskew FIFO register behind its clock gate (272.6 ps), and
the latest a resend queue register (323.1 ps). The tree builder reported 27.9
ps of skew in the tree at the clock stage and up to 22.7 ps more from routing,
so routing adds most of what is left. A third trial gave every level of the
tree a non-default rule (``-apply_ndr full``) to hold the routed wires closer
to the estimate. It gave 53.6 / 39.3 ps on the same placement, no better, and
was not kept.

core_clk therefore keeps 9.6 ps of margin at SS and 18.4 ps at FF on the
released layout, just under the 10 ps aimed at. The skew now comes from the
gated branches and from routing, not from the SRAMs, and moves by about 12 ps
from one placement to the next.

What failed or was not checked
------------------------------

- On the placement of record 07 the new stage misses setup at SS by 5.6 ps
  on 9 endpoints (TNS -26.6 ps). Eight are the transmit arbiter's CRC paths
  from ``a_flit`` to ``e_crc_low``, and one runs from
  ``u_tx_core.u_inject.flit_read[0]`` into ``a_flit``. On the worst,
  ``u_tx_core.u_arb.a_flit[94]`` to ``u_tx_core.u_arb.e_crc_low[13]``, the
  launch and capture clocks part at the second level of the tree, so
  over 200 ps of each carries its own 5% derate, and the launching leaf is
  24 ps later than the capturing one. The ECO left it at -12.8 ps by its own
  estimate. The rebuild with the new stage meets setup by 8.7 ps.
- The sign-off command ran the slack, electrical and parasitics checks on
  the rebuild with the new stage, and all three passed. Its worst setup
  slack was +14.2 ps (func SS) and its worst hold slack +1.9 ps (shift FF),
  against +10.2 ps of hold in record 08. Its clocks check (port skew and
  clock slew), power, IR drop and decks were not judged on any of these
  layouts. The larger tree adds clock buffers, and IR drop had only 0.08
  points of margin in record 07.
- Shift-mode hold at FF on the rebuild with the new stage is +3.3 ps by the
  flow's final stage and +1.9 ps by sign-off, the thinnest slack of that
  layout.
- The arrivals at SRAM clock pins rest on the SRAMs' typical-only timing
  view, so they are estimates.
