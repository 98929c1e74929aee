First synthesis of release 2.0, counted by unit
===============================================

Release 2.0 is release 1.1's RTL at DESTS = 64 (``make pod64_synth``: rtl/
with ``eco/rtl.patch`` and ``pod64/rtl.patch``, synthesized by the block's own
script). The first synthesis gave 112,691 cells and 29,153 registers, area
48,836.5 um2 with the 33 SRAMs, inside the plan's estimate of 112,600 to
113,000. ``scripts/unit_count.py`` splits a flat netlist by unit: registers,
clock gates and macros by their names, and each logic cell to the unit that
owns most of the registers, macro inputs and output ports in its fan-out.
The totals equal the synthesis logs. A netlist cut short, one without
``endmodule`` and one with two instances removed each stop the script with
an error and no table.

Cells by unit
-------------

Cells, registers and logic cells at 1.0 (32) / 1.1 (32) / 2.0 (64), first
synthesis of each; standard-cell area in um2 of 2.0.

========================== ======================== ===================== ======================== =========
unit                       cells                    registers             logic cells              area 2.0
========================== ======================== ===================== ======================== =========
u_tx_core.u_table          17,174 / 19,398 / 35,853 3,070 / 3,331 / 6,302 14,104 / 16,067 / 29,551 4,856
u_rx_core.u_ack_coalesce   4,536 / 4,129 / 7,680    992 / 994 / 1,768     3,544 / 3,135 / 5,912    1,143
u_tx_core.u_inject         6,430 / 6,449 / 9,237    3,126 / 3,126 / 3,143 3,304 / 3,323 / 6,094    1,422
u_rx_core.u_dedup          11,532 / 11,476 / 13,505 2,425 / 2,425 / 2,970 9,104 / 9,048 / 10,532   1,936
u_tx_core.u_timer          1,365 / 1,357 / 2,550    145 / 145 / 241       1,220 / 1,212 / 2,309    332
u_tx_core.u_release        1,903 / 2,028 / 2,625    324 / 333 / 399       1,579 / 1,695 / 2,226    333
u_tx_core.u_resend         3,265 / 2,767 / 3,179    983 / 984 / 982       2,282 / 1,783 / 2,197    489
u_tx_core.u_arb            8,535 / 8,559 / 8,730    1,695 / 1,697 / 1,704 6,840 / 6,862 / 7,026    1,318
u_rx_core.u_rx_buffer      5,485 / 5,511 / 5,630    1,671 / 1,691 / 1,691 3,802 / 3,808 / 3,927    836
u_tx_core.u_window         1,855 / 2,004 / 1,869    250 / 250 / 250       1,581 / 1,730 / 1,595    266
u_apb_regs                 4,597 / 4,975 / 4,955    913 / 971 / 973       3,684 / 4,004 / 3,982    642
u_rx_core.u_deskew         7,382 / 7,452 / 7,433    4,462 each            2,856 / 2,926 / 2,907    1,663
u_rx_core.u_flit_check     3,227 / 3,215 / 3,202    967 / 968 / 968       2,260 / 2,247 / 2,234    535
g_lane[0..3]               4,668 / 4,661 / 4,639    2,944 each            1,692 / 1,685 / 1,663    1,005
u_rx_core.g_lane[0..3]     1,568 / 1,568 / 1,571    344 each              1,224 / 1,224 / 1,227    268
resets and scan ports      34 / 33 / 33             14 each               n/a                      n/a
total                      83,556 / 85,582 /        24,323 / 24,677 /     59,098 / 60,770 /        17,048
                           112,691                  29,153                83,403
========================== ======================== ===================== ======================== =========

The destination table, ack coalescing, the timer scan and the dedup bases
grow with DESTS as the plan says. Injection gained 2,771 logic cells for 17
registers, and that pointed at synthesis rather than at the design.

Cells spent for nothing
-----------------------

* Enable registers. Synthesis fed many registers' own outputs back through
  an inverter into an AO32x1, where one cell does the same at almost the same
  area: 6,490 registers at 1.1 and 12,810 at 2.0 had the extra inverter, 2,883
  of them in injection's 12-entry flit queue alone. Barring AO32x1 and AO22x1
  for the derivative (``SYNTH_EXTRA_DONT_USE``, empty for 1.0 and 1.1, whose
  netlists stayed byte-identical) gave 104,508 cells, area +35 um2.
* Room check for injection. The destination table computed the window room
  in all 64 entries and then selected one result (2,966 cells for one
  register). The injection select is one-hot or zero, so selecting the entry's
  pointers first and computing room once gives the same register
  (``pod64/rtl.patch``). It saved 2,057 cells in the table. The two forms of
  the table were proved equal under the one-hot assumption by a separate
  proof, which failed without the assumption and on a copy with the
  ``inj_any_c`` term removed. That proof stands in ``build/`` only.

Both together: 102,335 cells, 29,153 registers, area 48,661.2 um2, and
``make pod64_equivalence_synth`` proves the netlist equal to the derivative's
RTL (exit 0, 36 s). The synthesis estimate of the worst miss moved from 39 to
42 ps, on the egress CRC as before.

Not taken: the ack coalescing count compare (about 300 cells, within the
1,100 cells that synthesis moves between seeds), and ``s2_known`` in the flit
check, constant at 64 and kept by the register policy with about five
registers behind it.
