Release 2.0 injection queue: pool size and first synthesis
==========================================================

Release 2.0 takes injected packets into a queue in SRAM of its own and sends
from any destination whose window has room for its next packet (Injection
queue, in the specification). The pool size is the parameter QUEUE_FLITS of
``lnk_port``, in chunks of 4 flits. The RTL freeze of 5845e76 was lifted for
this change, because release 2.0 missed its round-trip goal at 114.38 Gb/s
(record 30, design review D2).

Pool size
---------

We ran the round-trip run at the derived bound on its committed seed
(``+test=stall+round_trip +seed=5``, in which ``round_trip`` runs with seed
6) at 512 and at 1,024 flits, before the first synthesis was counted, and
added ``+test=round_trip`` alone on seeds 1 to 4 and 7. Every line below
gives a round trip of 1233.0 ns (far end 1198.9 ns, the port's own 25.2 ns
and 8.9 ns), and the pool was full at both sizes.

=============================== ======== ======== ========= ========= ============
run                             flits    banks    tx (Gb/s) rx (Gb/s) peak chunks
=============================== ======== ======== ========= ========= ============
stall+round_trip, seed 5        1,024    4        256.26    256.08    256 of 256
stall+round_trip, seed 5        512      2        256.26    256.08    128 of 128
round_trip, seeds 1-4 and 7     1,024    4        256.26    256.08    256 of 256
round_trip, seeds 1-4 and 7     512      2        256.26    256.08    128 of 128
stall+round_trip, seed 5,       n/a      n/a      114.38    256.08    n/a
without the queue (record 30)
=============================== ======== ======== ========= ========= ============

256.26 Gb/s is every cycle in which the PHY is ready, so this run cannot
tell the two sizes apart. By the rule of the injection queue plan the
smaller size is taken: 512 flits, 128 chunks of 4 flits, in two banks of two
fakeram_256x128 side by side (4 macros, 5,618 um2). The sizes were measured
with the pool size as a parameter, first with four banks at both sizes and
then with the bank count of the built structure (two at 512); the figures
are the same.

The chunk is 4 flits rather than 2. A packet's further chunk numbers travel
in the 34 spare bits of its first flit, and a 9-flit packet in 2-flit chunks
needs four of them (36 bits at 1,024 flits), while the reader of a 4-flit
chunk gets the next number two cycles before it needs it.

The two banks have a cost that the locked runs do not show. In an extra run
with the fabric offering a little less than the PHY takes (300 per mille of
idle cycles), the PHY sent 254.16, 255.32 and 253.91 Gb/s on seeds 1 to 3 at
512 flits in two banks, and 256.26 on each seed at 1,024 flits in four banks
(and at 512 in four banks). The pool never filled (at most 97 of 128
chunks); with two banks a write meets a read twice as often (2,049 against
1,100 waiting writes on seed 1), and ``fab_in_ready`` was low for 1,563
cycles against 797. With 250 per mille idle both sizes give 256.26.

First synthesis, counted by unit
--------------------------------

``make pod64_synth`` on the RTL of the pool size above gave 120,397 cells
and 31,738 registers, area 56,418.9 um2 with the 37 SRAMs, against the budget
of 108,000 cells (design review Q4). It is over by 12,397. Before the queue
release 2.0 synthesized to 102,801 cells with the same script.

========================= ========= ========= ========== =====================
unit                      cells     registers logic      cells before
                                                         the queue
========================= ========= ========= ========== =====================
u_tx_core.u_table         39,257    6,814     32,443     32,656
u_tx_core.u_queue (new)   14,050    4,188     9,727      0
u_tx_core.u_arb           8,523     1,877     6,646      7,668
u_tx_core.u_inject        2,187     808       1,376      6,388
u_apb_regs                4,699     1,020     3,679      4,425
all other units           51,681    17,031    34,515     51,664
total                     120,397   31,738    88,386     102,801
========================= ========= ========= ========== =====================

The queue by register group (``scripts/unit_count.py --detail
u_tx_core.u_queue``): the cap counts (64 x 9 bits, an adder and a subtractor
each) 3,684 cells; the clock gates of the per-chunk next-packet table and
their enables 1,794; the head registers 1,750 (first chunk) and 695
(length); the tail registers 1,044; the next-packet table itself 903 (first
chunk) and 516 (length); the 3-flit read buffer 891; the free map 771; the
head advance's table read 753.

What was done before this count, without cutting function: the round robin
and the free-chunk search as two-level trees, the admission check
registered a cycle ahead, clock gates on the wide data registers (about
5,400 cells fewer), and the pool at 512 flits. The synthesis estimate is 43.6
ps over the clock, on the port path from ``u_core_reset`` to
``fab_out_valid``, the same kind of path as before the queue (53 ps over).

Remedy
------

These steps are planned, with estimates from the counts above; none is
applied in this record:

* Cap counts by read-modify-write. Only one destination is admitted and one
  chunk freed in a cycle, so two shared adders on a 64:1 read replace the
  128 per-entry ones: about 2,500 cells fewer.
* The per-packet links in a single-port fakeram7_256x32 macro (128 of its
  rows), written by appends and read by the head advance, at most one access
  a cycle between them: about 3,900 cells fewer (table, its clock gates and
  its read), for a fifth macro of the queue and 5 mW.
* Fit flags formed for a quarter of the destinations each cycle. Room only
  shrinks by picks, which the mask and the reservation already cover, so a
  flag that is four cycles old is never too high: about 3,700 of the table's
  6,600 new cells fewer.

Together about 10,100 cells, which would leave some 110,300 and still miss
the budget by about 2,300. The first full pass goes on with the design as
counted here, so that the sign-off command's fit at this size is measured
(record 32); the budget stays open in the README.

After the count
---------------

The first placement of this netlist missed the clock by 50.9 ps at SS with
ideal clocks (29 ends, all in ``u_tx_core.u_release``): the metadata compare
of the release walk decides whether a pending discard or resync is taken,
and the next choice of each was formed from the flags after the take, 24
cells deep from ``u_tx_core.u_window.meta_seq`` to ``discard_index``. The
queue's two pairs now stand where release stood in the spine, so the path
grew. Release now forms both choices, with and without the taken flag, from
the flags before the take, and the take only selects one (in the
derivative's RTL patch; the twelve runs of release 2.0 pass). Synthesis then
gave 121,211 cells (release 3,582, up from 2,515), the netlist of record 32.
