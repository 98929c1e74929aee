First route at 32 destinations
==============================

The first layout at 32 destinations went through clock trees, routing,
extraction, views and GDS on the outline of the area estimate (core 226.64 x
317.52 um).

Clock trees, skew over register and SRAM clock pins and insertion at the
extracted layout, in ps:

========== ======== ======== ============= =============
domain     skew SS  skew FF  insertion SS  insertion FF
========== ======== ======== ============= =============
core_clk   41.0     35.1     313.2         193.0
rx_clk0    7.9      5.9      138.0         82.3
rx_clk1    7.8      5.0      126.1         74.7
rx_clk2    15.1     9.8      147.6         88.2
rx_clk3    9.8      6.5      149.7         88.3
apb_clk    0.9      0.9      106.6         60.5
========== ======== ======== ============= =============

The core_clk skew comes mostly from the SRAMs, which arrive up to 32 ps after
the register mean. Routing left no overflow and no router DRC violation.

Two faults decided the next steps:

- Timing failed only on the crossings from the lane buffer entries into the
  core-side word registers (func SS setup -42.9 ps, hold -159.2 ps). The
  constraints still named the entries ``*.words[*``, which matched nothing
  once the entries were put behind clock gates, so the crossings were timed at
  the full core period and drew about 16,000 hold buffers. With the pattern
  corrected the same layout met timing in both modes:

  ====== ===== =============== ============
  mode   corner setup WNS (ps) hold WNS (ps)
  ====== ===== =============== ============
  func   SS    +28.8           +37.7
  func   FF    +170.2          +9.4
  shift  SS    +190.3          +18.1
  shift  FF    +353.8          +7.4
  ====== ===== =============== ============

- The sign-off DRC deck found 326 markers of rule M6.W.2 in the 148 windows
  checked: the power grid's M5-to-M8 via stacks leave M6 pieces 1.57 um tall
  on a horizontal layer. Placement, grid, macros, routing and LVS passed.

Routed area was 103,221 standard cells (16,949 um2), 415 um2 of taps and
32,455 um2 of macros, 69.2% of the core. The RTL freeze takes its outline
from these figures (record 05).
