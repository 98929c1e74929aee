Hand-off views and the checked timing abstract
==============================================

``make handoff`` collects what chip integration takes into ``build/handoff``
and checks the timing abstract against flat timing. We ran it on a copy of the
routed layout of record 08, with ``BUILD_DIR=build/views_dev`` and
four threads. A complete run took 4 minutes 24 seconds after the final stage.
Its output:

=============================== ============ ===================================================
File                            Bytes        Content
=============================== ============ ===================================================
lnk_port.gds                    203,078,256  layout, standard cells merged, SRAMs as empty cells
lnk_port.lef                    200,459      abstract
lnk_port_func_slow.lib          3,115,494    functional mode, SS
lnk_port_func_fast.lib          3,082,338    functional mode, FF
lnk_port_shift_slow.lib         3,115,041    scan shift, SS
lnk_port_shift_fast.lib         3,081,752    scan shift, FF
lnk_port_func.sdc               961,928      functional constraints, standalone
lnk_port_shift.sdc              945,135      shift constraints, standalone
lnk_port_final.v                14,888,305   final netlist with scan
lnk_port_slow.spef              169,823,416  parasitics (the same file serves FF)
lnk_port_fast.spef              169,823,416
reports/                                     Gray and clock reports at SS and FF, abstract check
MANIFEST.rst                    3,961        sizes, SHA-256, commit and run
=============================== ============ ===================================================

The SRAMs (fakeram) have no layout in the PDK. We read the GDS back and found
the four fakeram cells with no shapes and no children, so they stay empty
cells for the memories' real layouts. The manifest says so too.

Abstract
--------

The abstract is now written with ``-bloat_occupied_layers``. The block routes
signals on M1 to M7 at 66% utilization, so a top wire could find almost no free
track across it, and each of these layers is blocked over the whole outline.
The obstructions that the writer also puts on the implant layers and on M8 and
M9 are dropped. The grid named only its M9 straps as pins, so the 58 M8 straps
of each net join the VDD and VSS pins in the writing session. The LEF fell from
3,993,849 to 200,459 bytes. The wrapper session reads it back and checks that
VDD and VSS have M8 and M9 shapes, that M1 to M7 alone are blocked, and that
its 1,175 signal pins equal the model's.

Timing models and SDC
---------------------

Each model is written in a session of one corner and one mode, from the mode's
constraints without ``set_driving_cell``. Each SDC is written after the final
stage's setup (both corners, both SPEF files, the mode's SDC, propagated
clocks). It sources nothing, its driving cells no longer name the SS library,
and a fresh session on the final netlist reads it with no warning. Timed there,
it gives the final stage's worst and total slacks to within 0.04 ps at both
corners of both modes.

The abstract check
------------------

A wrapper whose only cell is the block, built from the LEF and placed at the
origin, is timed on the block's model under the block's SDC, and every data
port's worst setup and hold slack is compared with flat timing (final netlist,
SPEF, the same SDC). Three things needed care:

- Port delays count from a register clock pin inside the block. In the wrapper
  they count from the clock port, shifted by that pin's flat clock arrival.
- The model's clock to output arcs carry no derate, while its check arcs do.
  With the SDC's 5% derates applied in the wrapper the outputs agreed, so the
  top must derate the model as it derates its own cells.
- Flat timing removes the clock reconvergence pessimism between an output's
  launching register and the reference pin, both inside the block (up to
  19.8 ps, at ``scan_out[8]`` at SS). The model cannot know it, so the check
  adds the flat path's figure to the model's slack.

With the SDC's driving cells kept on both sides, the ports with long nets
differed by up to 7.2 ps (``fab_in_data[5]``, shift mode at SS: setup 7.2 ps
worse, hold 5.1 ps better in the model). A driver into a Liberty pin sees the
net's capacitance lumped, without its resistance, so its delay was 22.8 ps
against 15.2 ps in flat timing. The check therefore times both sides without
the driving cells, as the models were written. The top should keep about 5 ps
of hold margin on the fabric inputs for this reason.

The six reset inputs are bounded by a 500 ps maximum delay that ignores clock
latency. The model times them against the clock at the block's port, which
that bound leaves out, so the check shows them and does not compare them
(``core_rst_n``: 240.1 ps flat, 479.2 ps in the wrapper at SS).

The tolerance is 2 ps. The model holds each clock to output arc at five or six
loads, and the outputs' loads (4 to 12 fF) fall between them. The FF model put
in place of the SS one was off by up to 262 ps, at 2,175 of the 2,256 slacks.

=========== ======== =========================== =========================== ==================
mode        corner   largest setup difference    largest hold difference     minimum period
=========== ======== =========================== =========================== ==================
func        SS       -0.6 ps (fab_in_ready)      -0.4 ps (phy_tx_valid)      +0.36% (rx_clk1)
func        FF       -0.5 ps (fab_in_ready)      -0.2 ps (fab_out_valid)     +0.70% (rx_clk1)
shift       SS       -0.6 ps (fab_in_ready)      -0.4 ps (fab_out_data[70])  +0.36% (rx_clk1)
shift       FF       -0.5 ps (fab_in_ready)      -0.2 ps (fab_out_data[64])  +0.70% (rx_clk1)
=========== ======== =========================== =========================== ==================

Each row compared 2,256 slacks. The check also compares each clock's minimum
period in the model with flat timing's, within 2%.

.. code-block:: text

   ok    minimum period     6 clocks, largest difference +0.36% at rx_clk1 (limit 2%)
   ok    port slacks        2256 slacks compared, 6 bounded inputs shown only, 0 beyond 2.0 ps or timed on one side only
   abstract_check wrapper func slow: PASS (6 checks)

Bad inputs
----------

``make abstract_cases`` damages copies of the views, and each case failed as
it must:

.. code-block:: text

   pin_missing: fails as it must: FAIL  pins               only in the LEF:  (0), only in the model: apb_penable (1)
   sdc_sources: fails as it must: FAIL  sdc standalone     lnk_port_shift.sdc sources 1 files
   sdc_unmatched: fails as it must: FAIL  sdc objects        4 warnings, first: [WARNING STA-0366] port 'apb_enable' not found.
   supply_layer_blocked: fails as it must: FAIL  obstructions       M1, M2, M3, M4, M5, M6, M7, M8 over the 234.36 x 327.24 um outline
   supply_m9_only: fails as it must: FAIL  supply VDD         pin shapes on M9
   two_corners: fails as it must: FAIL  minimum period     6 clocks, largest difference +99.17% at rx_clk2 (limit 2%)
   wrong_corner: fails as it must: FAIL  port slacks        2256 slacks compared, 6 bounded inputs shown only, 2175 beyond 2.0 ps

Two traps known from other blocks did not show here. A FF model written with
the driving cells left in was byte for byte the same as one without them, so
no case can be built from it. A FF model written with both corners loaded had
the same arcs but the SS minimum periods (752.0 ps for apb_clk against 382.1 ps
at FF). The minimum period comparison was added for that case.

Rebuilt views
-------------

``views/`` holds the LEF and the four models. A second build of the views from
the same layout was byte-equal to the first, and sign-off's ``rebuilt`` check
passed on it (``PASS rebuilt 5 of 5 items passed``, run with a copy of the
configuration pointing at that build). The configuration's entries compare
``views/`` with ``build/flow/views``, which ``make views`` writes.

Not checked
-----------

- No top was routed to the LEF's pins, so pin access through the M4 and M5
  obstruction at the edge is untried.
- The GDS was not run through the decks again; it is the file of record 08.
- The run was on the layout of record 08, not on the release layout.
