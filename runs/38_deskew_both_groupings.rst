Deskew keeps both groupings, layouts of all three releases, round-trip windows over 256 seeds
================================================================================================

The deskew of record 37 could still leave the lanes one marker interval apart
at AM_INTERVAL 16 while the link carried idle flits of constant content: it
moved the recorded lanes only after two failed CRC results in a row, and
between alike idle flits each control flit failed alone. The deskew now keeps
both groupings until a flit settles them, in every release. All three
releases were laid out again from synthesis. The round_trip run was swept
over 256 seeds with eight windows each way. Layout stages ran at 8 threads.

The fault
---------

Release 1.1, AM_INTERVAL 16, lane skews 0.198, 1.506, 8.000 and 0.831 ns,
idle flits all zero below their CRC, the four lanes reset together for 6 ns:
at the verdict lane 2 holds a marker with 12 words behind it and the others
2 to 4, the group spans 10 words and is taken, and lane 2 is one interval
older than the rest. Every idle flit passes under either grouping, each
control flit fails alone, and the idle flit that meets its lane-2 word one
interval later fails alone too, so the count of failures in a row never
reaches two. On the RTL of record 37 the new bench test below gives
CTL_RECEIVED +0 and RX_CRC_ERRORS +10 for five control flits, STATUS 0x10f,
in every release.

At AM_INTERVAL 16 a lead of 8 ns and a lag of 8 ns give the same marker
arrivals, so no rule on marker timing can choose, and a choice by content
needs a flit that differs between the groupings, which may come long after
lock. Both groupings are therefore kept.

The mend
--------

================== =========================================================
unit               change
================== =========================================================
lnk_deskew         32-word lane FIFOs (16 before). At a verdict with a second
                   legal grouping the recorded lanes drop one interval at
                   once, so the taken grouping has their younger markers, and
                   they keep the dropped words and then always AM_INTERVAL
                   words behind their heads (a second read port). Each flit
                   also leaves as the other grouping has it. The room flag
                   counts the kept words and is low only above 28.
lnk_flit_check     a second CRC syndrome; a flit that fails under the taken
                   grouping and passes under the other goes on as the other
                   has it and is no CRC error. The result returned to the
                   deskew is now which grouping a flit passed under alone.
lnk_deskew         two flits in a row that speak for the same grouping settle
                   it; for the other grouping the recorded lanes step back
                   one interval to the kept words. A corrupted word in alike
                   flits speaks once for each grouping, an interval apart, so
                   one error settles nothing.
================== =========================================================

The RTL is the same in all three releases (``rtl/``; ``eco/rtl.patch`` only
moves by offsets). Synthesis counts 4,813 more registers than record 37 in
every release: 4,160 in the FIFO words, 266 more in the deskew and 387 in the
flit check.

Bench
-----

``deskew_idle`` (run ``timeout+deskew_short+deskew_idle +seed=2`` in every
release, the test at seed 4) fills every slot between flits with the same
idle flit, takes 16 settings at AM_INTERVAL 16 (the four skew sets of the
fault report, then one lane at 0 ns, one at 8 ns and two at random, every
third setting with both within 0.5 ns of one end), resets the lanes together
for 6 ns at a random point, and from four intervals after STATUS shows lock
sends five reserved control flits 300 core cycles apart, with random seq and
session. All must arrive with no CRC error. The last four settings first
corrupt one idle flit, which may be counted or not and must cost no later
control flit.

========================= ============ ============ ============
bench                     release 1.0  release 1.1  release 2.0
========================= ============ ============ ============
RTL of record 37          FAIL from    FAIL from    FAIL from
                          setting 2    setting 2    setting 0
RTL of this record        PASS         PASS         PASS
seeds 1 to 16 of the test PASS         PASS         PASS
every bench run           PASS (12)    PASS (12)    PASS (12)
========================= ============ ============ ============

In the 192 settings with a corrupted idle flit of seeds 1 to 16 in the three
releases, 49 counted no CRC error (the other grouping's copy passed and went
on) and 143 counted one; none lost a control flit. ``deskew_tie``'s double-error phase now expects two
CRC errors and no move, the rule that holds now; its first counted flit
leaves at most 22.0 ns after lock in every release (28.5 ns in record 37),
the drop at the verdict included. Not run: a bench run with a flit that
differs between the groupings inside the three intervals after lock and
then none, and two corrupted words within one interval while the groupings
stand, which can settle the wrong one (specification, Deskew depth).

Layouts
-------

================================== =================== =================== ===================
figure                             release 1.0         release 1.1         release 2.0
================================== =================== =================== ===================
synthesized cells (registers)      106,138 (29,756)    105,238 (30,110)    140,415 (37,630)
flow final, func SS setup          +12.7 ps            +6.9 ps             -31.2 ps (best of
                                                                           three, below)
flow final, hold worst             +12.2 ps            +12.7 ps            +12.1 ps
flow final, shift SS setup         +115.8 ps           +155.1 ps           +180.5 ps
routed cells, SLVT share           132,075, 9.5%       131,029, 11.0%      180,447, 6.6%
utilization (target 66%, band      71.9%               72.4%               71.1%
63 to 69%)
LEF                                equal to            equal to            pins moved within
                                   views/lnk_port.lef  views/lnk_port.lef  their regions
================================== =================== =================== ===================

Every cell count grew by about 13,000 in synthesis and 17,000 to 22,000
after routing: the FIFO words, the two read ports, the second syndrome, and
hold buffers. Release 1.0's layout holds 10,432 hold buffers (release 2.0's
11,046); 6,274 of them drive a scan input, 3,346 of those in the deskew's
FIFO words, whose 128 clock gates put scan neighbours on different clock
leaves. The outlines are
frozen, so utilization leaves its band in every release (row in
``signoff/pending``).

Release 2.0's placed timing reads -249.5 ps (record 37: -43.5), at the
deskew's verdict (the registered word counts to ``accept_r``, about 25
levels), with 1,527 failing ends. The placement picture shows the deskew
(21,558 cells against 8,786) filling the north-west, where the dedup's
cluster stood, and the dedup's range-check registers split between two
places 92 um apart. Four attempts at the setup miss:

=========================================== ============ =============================
attempt                                     func SS      worst path
=========================================== ============ =============================
flow of record 37                           -42.3 ps     dedup ``e2_offset[5]`` to
                                                         ``e2_offset[11]``, capture
                                                         clock 55 ps before launch
second setup repair in release 2.0's ECO,   -41.6 ps     the same
on the extracted layout, cells may move
repair after the tree aims at 20 ps         -31.2 ps     dedup ``e2_offset[2]`` to
(``pod64/layout.tcl``, as for 1.0 and 1.1)               ``e2_offset[11]``, TNS -493 ps
clock skew bound 30 ps instead of 50        -53.1 ps     the same path; insertion
                                                         383 ps against 345
repair after the tree aims at 40 ps         -68.1 ps     dedup ``e2_offset[7]`` to
                                                         ``e2_offset[11]``, TNS -6,843
=========================================== ============ =============================

The range check is a loop from the offset registers through the
normalization and the forwarding mux back to the offset registers. Its low
bits stand in the north cluster and its high bits 92 um away, on clock
branches that part early, so 5% OCV on about 160 ps of separate tree each
and the skew cost 53 ps. The repair does not converge on it: a larger
margin after the tree made it worse. The second attempt stays in the tree as
the layout of record; the others were taken back (the fourth ran in a clone).
The miss stands in ``signoff/pending`` with this figure.

Release 2.0's project checks on this layout: Gray at SS 476.4 ps latest
(lane 3 read), 80.5 ps widest spread (lane 0 write); core_clk skew 48.8 ps
(SS) and 35.2 ps (FF), insertion at most 371.4 ps; scan shift, four-state
reset check, two-step proof, pin map and abstract (within 2 ps) pass; the
flow gate fails on setup alone (its pending row), and the floorplan and Vt
checks on utilization alone.

Round trip at the bound
-----------------------

``make round_trip_sweep`` now runs eight windows of 14,000 cycles both ways
(``+round_trip_windows``) as well as one way, over seeds 1 to 256, 2,048
windows in each mode, on the RTL of this record (the transmit side is that of
record 37):

========================== ============= ============= =================== ==========================
traffic                    lowest mean   lowest window seeds with a window the lowest five windows
                                                       below 256 Gb/s
========================== ============= ============= =================== ==========================
both ways                  253.55 (170)  234.56 (170)  32 of 256           234.56 242.03 243.84
                                                                           246.21 246.24
one way                    238.85 (210)  202.31 (210)  256 of 256          202.31 206.59 213.02
                                                                           216.16 216.58
========================== ============= ============= =================== ==========================

Both ways, 1,994 of the 2,048 windows carry the full rate that the PHY
allows (256.26 Gb/s at 20 ready cycles in 27) and 36 fall below 256, one in
each of 28 seeds and two in each of four (seed 170: one window of 234.56
among seven of 256.26). A window falls when the head of the injection stream
waits behind a destination that holds its whole QUEUE_CAP, as record 37
found. Seed 170
and seed 210 set lower figures than the 128 seeds of record 37 (243.84 and
212.05), so the listed figures are now floors with room below the lowest
windows seen, which these runs support and do not prove: every window at
least 220 Gb/s both ways and 190 Gb/s one way, and a mean over eight windows
of at least 250 Gb/s both ways and 230 Gb/s one way. The sweep took 65.5 s a
run on average, four at once.

Sign-off
--------

Only one whole sign-off run goes at a time. Releases 1.0 and 1.1 ran whole,
release 1.0 on a clone of 8affd70 and release 1.1 on a clone of c479c1a,
each with its layout copied in (``make signoff SIGNOFF_RELEASES=...
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``); release 2.0's
whole run takes over four hours here and could not pass with its setup miss
and open round-trip goal, so it ran in parts with ``--only`` and ``--early``.
``patience = 3`` was set for releases 1.0 and 1.1 when release 1.0's
functional SS timing audit passed 40 minutes; its whole run had started
without it, and the audit finished within the default time-out.

Release 1.0, whole run, 6,970 s: **SIGNOFF PASS lnk_port**, 29 passed, not
applicable frozen, antenna, levels, faults, record.

============== ======== ========== =====================================================
check          verdict  time (s)   figures and notes
============== ======== ========== =====================================================
lock, rebuilt  PASS     0, 8       the committed views equal the built ones
design, size,  PASS     78 to 280
bench,
structure,
placement
coverage       PASS     508        lines 98.85%, branches 97.88%
crossings,     PASS     626, 668
equiv
mutants        PASS     862        28 of 30 and 20 of 20; survivors 11 (release's queue
                                   push stuck at 1) and 25 (a lane reset synchronizer's
                                   output stuck at 1 in the ACK coalescer), as before
lvs, grid,     PASS     1,818 to
gatesim, rtl,           2,968
drc, macros
electrical,    PASS     3,338 to   setup +20.7 ps (dedup ``e2_offset[4]`` to
parasitics,             3,358      ``ctx_offset[7]``), hold +9.8 ps
slack, corners
power, ir      PASS     3,510,     312.06 mW (estimate: the SRAMs' stated power); IR
                        3,990      1.40% on VDD, 1.28% on VSS
exceptions,    PASS     6,300 to   the functional and shift SS audits took about 58
clocks,                 6,303      minutes
constrained,
sdc
routing, goals PASS     6,939, 0
============== ======== ========== =====================================================

The project's steps of ``make signoff`` for release 1.0: hand-off (abstract
within 2 ps in every mode and corner), released sums, pin map, Gray, clocks,
scan shift, four-state reset check and the two-step proof pass; the
floorplan and Vt checks fail on utilization alone (71.9%, their rows in
``signoff/pending``).

Release 2.0, in parts on this layout (not a whole run):

================================== ======== =================================================
run                                verdict  figures and notes
================================== ======== =================================================
``--only`` lock, design, bench,     PARTIAL  all five pass: bench 20 of 20, lines 99.04%,
coverage, mutants                           branches 98.40%, mutants 28 of 30 and 20 of 20
                                            (survivors 8, an egress mask bit in
                                            ``lnk_tx_arb``, and 27, resting on a proof of
                                            record 29); round-trip figure 247.05 Gb/s
``--early`` on the placed DEF      PARTIAL  lock, placement, sdc, constrained, exceptions
                                            pass
``--only slack,electrical``        FAIL     electrical passes; slack fails at setup/func/SS,
(-j 3, 6,234 s)                             -25.4 ps (dedup ``e2_offset[3]`` to
                                            ``e2_offset[11]``), 23 of 79,222 endpoints,
                                            -193.7 ps in all; hold +10.1 ps. The run read the
                                            pending list before its setup row was written;
                                            it was not run again
================================== ======== =================================================

Release 1.1, whole run on a clone of c479c1a (``patience = 3``), 6,260 s:
**SIGNOFF PASS lnk_port_busy_limit**, 29 passed, not applicable frozen,
antenna, levels, faults, record. Setup +9.3 ps (``phy_tx_ready`` to an
egress skid register), hold +10.1 ps; mutants 28 of 30 and 20 of 20
(survivors 11 and 26, the same two as in release 1.0); lines 99.38%,
branches 98.23%; IR 1.40% on VDD, 1.11% on VSS; power 313.0 mW (estimate);
its timing audits took about 39 minutes. Of the project's steps, released
sums, pin map, Gray, clocks, scan shift, the four-state reset check and the
two-step proof pass; the hand-off fails at the abstract check
(``phy_tx_valid``, 7.4 ps), and the floorplan and Vt checks on utilization
alone. Both clones' pending lists predate the rows for these steps, so
``make signoff`` printed them as FAIL; with the rows they stand open.

CI
--

``.ci/run`` on a fresh clone of eeaaba2 with an empty HOME, beside the
sign-off runs of releases 1.1 and 2.0: exit 0 in 3,473 s (57 min 53 s); 10
steps passed and ``pod64_check_floorplan`` stood open on utilization (69.1%
as placed, its row). Release 2.0's flow took 1,061 s and gave the same
routed DEF and final netlist as this record's layout, byte for byte; its
flow gate read the setup row; its early run took 825 s and its sign-off
groups 932 s (mutants 28 of 30 and 20 of 20); release 1.0's groups 471 s;
the flows of releases 1.0 and 1.1 were skipped, their inputs equal to
``signoff/released.md5``.

Not run
-------

* The whole sign-off command on release 2.0's layout (over four hours here,
  and it could not pass with the setup miss); a second ``--only
  slack,electrical`` run with the setup row in the pending list.
* Placement that keeps the dedup range check in one place, a register stage
  in it, or a smaller deskew mend; a scan order that keeps the FIFO words of
  one clock gate together, which would take most of the hold buffers on scan
  inputs out.
* A bench run with a flit that differs between the groupings inside the
  three intervals after lock and none after it, and one with two corrupted
  words within an interval while both groupings stand.
* Better tests for release 1.0's survivors 11 and 25 and release 2.0's
  survivor 8.
* The cause of release 1.1's abstract mismatch at ``phy_tx_valid``.
