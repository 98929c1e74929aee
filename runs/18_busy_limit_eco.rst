Busy-limit ECO on the routed layout of release 1.0
==================================================

Release 1.1 is a functional ECO on ``build/flow/eco.odb``, the routed and
repaired database of release 1.0. ``make eco_patch`` synthesizes the patched
RTL (``eco/rtl.patch``) with the block's own script as the equivalence
reference, synthesizes the patch module ``eco/lnk_busy_limit_patch.sv`` alone,
and ``flow/busy_limit_patch.py`` joins that module to the routed netlist at
its cut points. ``make eco_layout`` then carries the records through the
layout stages ``flow/busy_limit_*.tcl``.

Cut points
----------

The patch module holds only the new registers, their logic and the decision
gates. Its inputs are register outputs and next-state pins of the layout, the
fabric ports, and five nets found by what they must compute: the synchronized
core reset (stage 2 or scan_mode), the arbiter's take of a control flit
(checked against ``ctl_read``), the write enables of the eight release queue
entries (checked against their type fields) and the load of ``op_seq``. Each
was found by simulating the routed netlist with random register values
(4,096 patterns) and testing the candidates in the net's fan-in against the
identity, and the record lists the net it took.

The give-up of the busy limit joins the retry rule without copying a cone:
every load of RETRY_LIMIT inside an entry's compare moves onto that entry's
own copy of the limit, which the patch forces to 0 while the busy give-up
holds. The entry's compare, and the 44 registers behind it, then give up as
at the retry limit. The resend unit's compare gets the limit of the pick's
cycle in the same way, forced to 0 when the entry gave up by the busy limit.
The 234 loads are classed by the registers they reach, each either one
entry's or the resend unit's, and the read-back into ``response_data``
stays. The new bit 186 of a control flit, ``decode_error`` and the 32 bits of
``response_data`` get one new gate each in front of their D pins.

======================================= ======
figure (``patch/patch_summary.txt``)    value
======================================= ======
cells of the patch, tie and inverters   2,195
flops added                             354
pins moved                              268
cells removed                           1 (an INVx8 left without loads)
======================================= ======

``flow/busy_limit_check.py`` applies the records to the routed netlist in
memory and simulates it against the resynthesized reference from four seeds
of 2,048 random register values each, with scan held off. All 24,677
registers and every output agree. ``make eco_patch_cases`` breaks the records
in three ways (a dropped flit move, a swapped entry limit, a lost register),
and the comparison fails on each.

Layout stages
-------------

=============================== ========= =========================================
stage                           time      what it does
=============================== ========= =========================================
apply                           3 s       records into a copy of the 1.0 database
scan and clock                  6 s       SDFH swap, chain by least wire, nearest leaf
place                           4 s       new cells alone, every 1.0 cell locked
route                           62 s      incremental, wires of changed nets removed
repair (two rounds)             132-147 s setup margin 5 then 15 ps, resize in place
final, views, GDS               4 min     the 1.0 scripts on the ECO's folder
=============================== ========= =========================================

The new flops joined 69 ungated leaves of core_clk, none past 32 sinks, 7.4 um
from their leaf buffer on average and 18.8 um at most, and the core_clk chains
whose region they lie in (chain 5 grew from 2,654 to 2,855 flops).

Three runs failed before this one:

* The first patch computed the busy give-up behind the retry compare and a
  registered decision for the resend unit from the read multiplexer's next
  state, counted busy failures with a ripple incrementer and fed the fabric
  ports straight into the stall timer. Setup missed by 96.8 ps at SS (TNS
  -70.9 ns). We registered the compare with BUSY_LIMIT per entry, carried the
  pick's RETRY_LIMIT to the resend unit instead of a decision, took the
  stalled flag from the operation in progress, registered the port samples
  and synthesized the patch at 600 ps (``eco/rtl.patch`` changed with it).
* New cells left at the centre of their nets piled up in the table, and the
  router stalled at about 370 markers. Placing them by an incremental global
  placement with one free site beside each routed clean in one pass.
* Repair with only extracted parasitics resized cells and stalled at -97 to
  -109 ps. Loading the global-route estimate first let it buffer. A resize
  that does not fit in place is undone, so no cell of 1.0 moves.

Results
-------

============ ============= ======== ======== ======== ========
scene        before repair after    hold     hold
             setup WNS     setup    before   after
============ ============= ======== ======== ======== ========
func SS      -402.0        +5.3     +29.8    +34.9
func FF      +130.2        +130.3   +10.5    +12.1
shift SS     +169.8        +169.8   +22.5    +22.3
shift FF     +343.7        +343.7   +10.0    +12.1
============ ============= ======== ======== ======== ========

Worst paths that touch a new cell, before and after repair (ps):

.. code-block:: text

   slow   setup  -402.0   11.3  u_tx_core.u_release.op[1]/QN -> u_tx_core.u_table.busy_count[64]/D
   slow   hold     29.8   40.3  u_tx_core.u_table.busy_other[30]/QN -> u_tx_core.u_table.failed[25]/SI
   fast   setup   152.4  210.8  fab_out_ready -> u_rx_core.u_rx_buffer.waiting_seen/D
   fast   hold     10.7   12.3  u_tx_core.u_table.busy_count[85]/QN -> u_tx_core.u_table.deadline[302]/SI

================================ ====================
figure (``reports/change.rpt``)  value
================================ ====================
cells added                      2,227 (2,195 patch, 32 repair)
cells removed                    1
cells resized                    57
cells of 1.0 moved               0
nets whose wires were removed    2,980
patch cells from first place     mean 7.96 um, largest 53.97 um
================================ ====================

core_clk before routing, from placement estimates on both layouts: skew 44.3
ps and insertion 327.8 ps at SS on 1.0 and on the placed patch alike (43.4 and
210.0 ps at FF). After routing, from the extracted SPEF: 50.4 ps and 323.1 ps
at SS, 41.6 and 201.5 ps at FF, as on the released layout (record 11). The new
flops arrive between 286.3 and 304.6 ps at SS and 167.7 and 184.0 ps at FF,
inside the domain's range.

Not checked here: the whole sign-off, the proof of this layout and the
project checks on it are in record 19. The path that closes a chain around a
removed scan flop ran only on an earlier patch; this patch removes no flop.
