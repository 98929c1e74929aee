Deskew and release mends, round-trip figures, new layouts of all three releases
================================================================================

Two faults remained after the seven mends of record 34: the deskew could
still align the lanes one marker interval apart at AM_INTERVAL 16, and release
could apply a destination's SYNC_REQ before an ACK of that destination that
arrived first (design review M1 and M3). Both are mended in every release that
carries the code (``rtl/``, ``eco/rtl.patch`` and ``pod64/rtl.patch``), each
with a bench test that fails on the RTL before its mend and passes after it.
The round-trip run's window figures were found to be running averages and
were corrected. All three releases were laid out again from synthesis on
their frozen outlines. Layout stages ran at 8 threads.

Mends
-----

================== ============ =================================================== ==========================
fault              unit         mend                                                test (seed)
================== ============ =================================================== ==========================
lanes aligned one  lnk_deskew,  a group of marker arrivals that spans 10 words or   ``deskew_tie`` (9)
interval apart     and the      fewer is taken; the verdict records the lanes
                   flit check   above the one inner gap that leaves a second legal
                                grouping; while that grouping exists, two failed
                                CRC results in a row make those lanes drop exactly
                                AM_INTERVAL words while the others hold (28 flops)
SYNC_REQ applied   lnk_release  a BUSY, SYNC_REQ or SYNC_ACCEPT queued while its     ``ack_before_sync`` (8)
before an earlier               destination holds an ACK takes that ACK into its
ACK                             queue entry, and release applies it just before
                                the flit (104 flops)
================== ============ =================================================== ==========================

Both tests run in ``+test=reset_each+ack_before_sync+deskew_tie +seed=7``
in all three releases, so the run count stays 12.

``deskew_tie`` takes 60 settings at AM_INTERVAL 16: a lane period drawn from
999.7 to 1000.3 ps, one lane at 0 ns, one at 8 ns, two at random, the four
lanes reset together at a random point of an interval. Three intervals after
STATUS shows lock it sends four reserved control flits, which must all arrive
with no CRC error. On the RTL before the mend it fails in every release
(release 1.0: setting 34, skews 0.288, 8.000, 2.443 and 0 ns, 0 control flits
received and 225 CRC errors). After it, seeds 1 to 30 pass in every release
and the first counted flit leaves at most 28.5 ns after lock, against 48 ns.
``deskew_short`` passes on seeds 1 to 16 in every release; before, seeds 11,
14 and 15 failed in releases 1.0 and 1.1 and seeds 6 and 9 in release 2.0.

A first form of the check ended at the first good CRC. Control flits carry
zeros on lanes 0 and 1, so a run of them can pass the CRC with those lanes an
interval apart, and data would then fail for good. The check now stays on for
the whole alignment while a second grouping exists; a bench run of that case
(control flits only after lock) has not been written.

``ack_before_sync`` gives every other destination a full window of 2-flit
packets and destination d 3 to 6, holds every far chip's ACK, sends them in
one burst with d's last, resets d's core and queues a new packet for d. On the
RTL before the mend the offer starts at 1 and d delivers its acked packets
again, in all three releases; after it the offer starts behind them. Seeds 1
to 16 of the test alone split the same way, and the other runs print the same
figures as before (``two_flit_rate`` and ``mixed_rate`` 256.26 Gb/s).

Round trip at the bound
-----------------------

The round_trip run's window figures were running averages: the pod's counters
were cleared only when the test started, so each window printed the rate
since the first one, and the one-way windows carried the four both-ways
windows at 256.26. Counted flit by flit on seed 3, the printed figures were
exactly the running means. ``measure_windows`` now clears the counters before
each window, so the figures of records 31, 34 and 35 for one way and for
single windows no longer stand. ``make round_trip_sweep`` runs the test on
seeds 1 to 128, four at once (about 34 s a run), on the mended RTL:

========================== ============= ============= ===================
traffic                    lowest mean   lowest window seeds with a window
                                                       below 256 Gb/s
========================== ============= ============= ===================
both ways, 4 windows       253.15 (111)  243.84 (111)  9 of 128
one way, 8 windows         240.21 (34)   212.05 (107)  128 of 128
========================== ============= ============= ===================

One way the mean over seeds has a median of 245.77 Gb/s and a highest of
250.60, and no window of 1,024 reaches 256. Both ways 4 of 128 seeds have a
mean below 256. The same figures came from the RTL before the two mends.
An instrumented copy of the bench (not committed) showed the cause. One way,
about 4% of the PHY's ready cycles carry no flit, with no timeout, resend or
offer; the pool holds 123 to 125 of its 128 chunks, mostly for about 20
destinations whose windows wait for acks, so packets for destinations that
could send do not get in. In the lowest windows one destination holds its
whole QUEUE_CAP of 32 chunks and the head of the injection stream waits
behind it for 1,200 to 2,500 cycles. Both ways the port's own acks are about
16% of its flits and are counted in the figure.

Release 2.0
-----------

Synthesis gave 127,114 cells (32,817 registers), 815 more than record 34.

================================== ===============================================
figure                             release 2.0
================================== ===============================================
placed timing (make timing)        -43.5 ps (record 34: -217.8)
global route before detailed       50 edges over the adjusted capacity by 51
routing                            tracks, each with free tracks; router 0
flow final, func SS / FF           setup +9.4 ps, hold +12.3 ps
flow final, shift SS / FF          setup +178.5 ps, hold +12.0 ps
routed cells, SLVT share           158,152, 7.1%
utilization                        67.2%
Gray, latest SS / FF               486.7 ps (lane 2 read) / 276.0 ps
Gray, widest spread SS / FF        68.2 ps (lane 1 write) / 29.1 ps
core_clk skew SS / FF, insertion   46.8 / 36.8 ps, 372.5 ps
================================== ===============================================

The pin map, the floorplan and scan check, the Vt share, the Gray and clock
reports, the scan shift (13 chains), the four-state reset check, the two-step
proof and the abstract check (2,256 port slacks within 2 ps in every mode and
corner) pass. The pins moved within their regions again, and lane 1's group
now lies beside lane 0's; the integration notes' pin table is made again
from the new LEF. A later change of ``flow/cts.tcl`` (a setting whose default
keeps release 2.0's commands) and of the pin step's inputs ran those two
stages of release 2.0 again; both databases came out byte for byte the same,
so no later stage ran again, and the routed DEF is the one that the sign-off
run read.

Releases 1.0 and 1.1
--------------------

Both were laid out again from synthesis with their pins from the committed
LEF. Their first layouts missed setup:

================================ ================== ==================
layout                           release 1.0        release 1.1
================================ ================== ==================
first, flow of record 36         -10.0 ps           -42.4 ps
repair hook (area for slack)     -12.2 ps           -36.8 ps
hook and 20 ps margin after      +10.0 ps           +8.5 ps
the tree
================================ ================== ==================

The worst path in both was the dedup range check (``e2_offset`` to
``ctx_offset``), about 22 cells, with its capture clock 53 ps before its
launch clock. The repair on global routes reported room to spare and stopped,
because further steps gained less than the area it weighs them at; the hook
in ``tools/repair_trade.tcl`` sets that trade. It helped release 1.1 (after
routing -88.7 to -48.6 ps, TNS -5,681 to -334 ps) but not this path, which
reached the router short. The repair after the tree had aimed at no margin,
and the path lost 8 to 12 ps from that estimate to the extracted layout. With
a margin of 20 ps there, release 1.0 read +9.1 ps after the tree, +5.7 ps on
global routes and -0.7 ps extracted before the ECO, and both releases close.

Release 1.1's port-buffer round put the buffer of ``rx_rst_n1`` 3.7 um from
its pin, which its flow gate refuses (a legalizer warning). The round now
lets the cells within 3 um of a new port buffer move; the buffer then sat
beside its pin and 16 nets were routed again, with the same final slack.

================================== =================== ===================
figure                             release 1.0         release 1.1
================================== =================== ===================
synthesized cells (registers)      92,981 (24,943)     94,592 (25,297)
flow final, func SS / FF           +10.0 / +12.2 ps    +8.5 / +12.5 ps
flow final, shift SS / FF          +191.0 / +12.2 ps   +178.4 / +12.5 ps
routed cells, SLVT share           113,440, 8.8%       114,261, 4.2%
utilization                        67.1%               67.5%
Gray, latest at SS / FF            494.0 / 271.8 ps    470.7 / 258.2 ps
Gray, widest spread at SS / FF     56.0 / 22.9 ps      62.1 / 30.2 ps
core_clk skew SS / FF, insertion   33.9 / 20.5,        51.0 / 38.9,
                                   335.9 ps            333.0 ps
other clocks, skew / insertion     at most 16.8 /      at most 21.1 /
at SS                              162.1 ps            139.9 ps
abstract against flat timing       8.3 ps at           6.1 ps at
                                   fab_in_ready        fab_out_valid
================================== =================== ===================

Synthesis gave release 1.0 4,180 more cells than in record 36 for about 130
flops of RTL; release 1.1 gained 859. The flow gate, the pin map, the
floorplan and scan check, the Vt share, the Gray and clock reports, the scan
shift (13 chains), the four-state reset check and the two-step proof pass on
both layouts, and both LEFs equal ``views/lnk_port.lef``. The abstract check
fails at one output port of each, with the model's slack the lower: release
1.0's ``fab_in_ready`` reads 8.3 ps short in setup (shift slow) and 4.8 ps
short in hold (func and shift fast), release 1.1's ``fab_out_valid`` 6.1 ps
short in setup (func slow). On release 1.0's layout of record 36 the same
check had failed at the input ``phy_tx_ready``, with the model 5.0 ps the
higher. The cause is not analysed; the row handoff of ``signoff/pending``
lists both. ``make released_record NEW_RELEASE=1`` renewed
``signoff/released.md5`` with the final netlists and DEFs of both layouts.

Sign-off
--------

Release 2.0's whole sign-off run started on a clone of de4552c with this
layout copied in (``make pod64_signoff-run SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record``), beside the layouts and checks of releases 1.0 and
1.1, other bench runs and a CI run. Its bench was the one of that
commit, before the four bench checks below. What it had reported when this
record was written:

============== ======== ========== =====================================================
check          verdict  time (s)   figures and notes
============== ======== ========== =====================================================
lock, rebuilt  PASS     0, 7       the committed views equal the built ones
size,          PASS     86, 134
structure
bench          PASS     207        20 of 20; the runs took 163 s in all
design,        PASS     358, 392
placement
coverage,      PASS     514, 557
equiv
crossings      PASS     798
lvs, grid      PASS     1,379,
                        1,779
gatesim        PASS     2,549      24 of 24
mutants        FAIL     2,816      25 of 30 (83.3%, at least 85) and 20 of 20;
                                   survivors 5 and 7 in the two mends, 8, 17, 27
rtl, drc       PASS     3,181,
                        3,241
power          PASS     5,376      estimate (the SRAMs' stated power)
electrical,    PASS     9,062 to
parasitics,             9,093
slack, corners
sdc,           not      -          the functional SS audit had run for 40 minutes
exceptions,    reported            with patience 5 (on the layout of record 36 it
constrained,                       finished in 79 minutes, run alone with
clocks, ir,                        ``--only``); IR, macros and routing after it
macros,
routing, goals
============== ======== ========== =====================================================

The mutants check fails, so the run's verdict cannot be SIGNOFF PASS, and
release 2.0 is not signed off at this commit. Survivor 5 clears the held ACK
of one destination whenever another destination's ACK moves into a queue
entry; survivor 7 arms the deskew's switch on any checked result, so one bad
flit after a good one moves correct lanes. Each got a check in the bench
(``ack_before_sync``: a BUSY behind the last ACK of a burst, after which every
other chip must take a new packet within 3,000 cycles; ``deskew_tie``: four
settings with a wide gap, single corrupted flits that must not move the
lanes, and two in a row that must move them there and back). Built against
the run's own mutated netlist, the bench fails with ``+signoff_mutant=5``
and with ``+signoff_mutant=7``. CI's draw of release 1.0 left a third one in
the mended code, mutant 108 of its control draw (the check's enable
inverted), which the double-error phase catches.

With the final bench, ``signoff run --only bench,coverage,mutants,gatesim``
on release 2.0 gave bench 20 of 20, coverage (lines 98.99%, branches 98.38%), mutants 27 of 30 (90%) and 20 of 20, survivors 8, 17 and 27 as before the mends, and gatesim 24 of 24; its round-trip goal figure is 247.05 Gb/s (seed 5, one way). ``--only lock,design,bench,coverage,mutants`` on
release 1.0 gave mutants 27 of 30 (90%) and 20 of 20, lines 98.78%, branches
98.12%; survivors 11 (release's queue push stuck at 1, listed since record
36) and 15 and 25 (a lane reset synchronizer's output stuck at 1 in the flit
check and the ACK coalescer) remain without a better test. The sign-off
command's slack and electrical checks alone passed on release 1.0's layout
(setup +16.4 ps, hold +10.9 ps). On release 1.1's layout the slack check passed (setup +9.7 ps, hold +11.0 ps) and the electrical check failed at one pin: ``load_slew47070/A`` saw 0.368 ns of slew at SS in both modes, against 0.32, on the 38 um net from ``load_slew47069``, a BUFx2 that the shared ECO's electrical repair placed. The flow's own reports had not flagged it. Release 1.1's port-buffer round now repairs slew and capacitance on the extracted layout with 20% margins (11 slews: 9 cells resized, 2 buffers); the flow final is unchanged, the cell count is 114,261, the flow gate, the pin map, the floorplan and Vt checks, the Gray and clock reports, the scan shift and the two-step proof pass again, and the abstract check fails as before at ``fab_out_valid``. The slack and electrical checks alone then passed (setup +10.0 ps, hold +11.0 ps).

CI on a fresh clone of 20fb434 with an empty HOME, beside these runs: 11
steps pass in 45 min 14 s (release 2.0's flow 10 min 6 s, its early run 9
min 10 s, its sign-off groups 15 min 31 s, release 1.0's groups 8 min 5 s;
the flows of 1.0 and 1.1 skipped, their inputs equal to
``signoff/released.md5``). Its release 2.0 flow gave the same routed DEF and
final netlist as this record's layout, byte for byte. Later commits change
the bench, the released sums and the documents.

Not run
-------

* The whole sign-off command on releases 1.0 and 1.1, and on release 2.0
  with the final bench. Only one whole run goes at a time, and release 2.0's
  takes over four hours here.
* A bench run of the deskew after a run of control flits alone right after
  lock, the case that made the check stay on for the whole alignment.
* The cause of the abstract mismatches of releases 1.0 and 1.1.
* Better tests for release 1.0's survivors 11, 15 and 25, and release 2.0's
  survivor 8 (an egress mask bit), listed since earlier records; 17 and 27
  of release 2.0 rest on the proofs of record 29.
