Release 2.0 injection queue: second ECO round, proof against the RTL, whole sign-off
====================================================================================

Record 32 left three faults on the first full pass with the queue: the
sign-off command's ``electrical:port_buffers`` on ``rx_rst_n3``, the Gray
read buses of lanes 1 and 2 over 500 ps, and no answer from the first step
of the project's two-step equivalence proof, on which CI failed. This
record mends all three without a change to the RTL, the synthesized netlist
or the placement, and runs the whole sign-off command on the result. Layout
stages ran at 8 threads.

Second ECO round
----------------

Release 2.0's ECO stage is now ``flow/eco_pod64.tcl``. It runs the shared
ECO (``flow/eco.tcl``, unchanged, so releases 1.0 and 1.1 keep their
inputs) and then a second round on its result:

* Port buffers. Timing repair in the detailed placement stage had taken out
  the buffer that ``buffer_ports`` put behind ``rx_rst_n3``, so that port
  met the two flops of its synchronizer directly. Every input whose net
  reaches a cell other than a buffer or an inverter gets a buffer at its pin
  again; on this layout that is ``rx_rst_n3`` alone. An output that is not
  driven by a buffer alone stops the stage, since the round mends inputs
  only.
* Gray read pointers. The Gray report allows 500 ps at SS from the core_clk
  edge at the root to the first synchronizer stage. The launch registers of
  the read pointers sit behind about 358 ps of the core_clk tree, and the
  RVT scan flop there takes 105 ps from clock to output. Read on the routed
  database of record 32 with its SPEF, the path of lane 1 bit 0 from the
  launch clock pin to the first stage took 145.2 ps with the RVT flop, 113.4
  with LVT and 94.4 with SLVT; a larger inverter after it saved 6 to 12 ps
  more. The round changes the sixteen launch registers of the four read
  buses from RVT to LVT, which has the same footprint, so nothing moves. A
  count other than sixteen stops the stage (seen once, when the database's
  escaped names matched nothing).
* Hold repair runs again with the shared ECO's margin of 12 ps; it added 5
  buffers. Cells that were placed are locked for legalization, and only the
  25 nets whose pins changed or moved are routed again. The router left no violation and no antenna
  fault.

The round adds 6 cells (the port buffer and 5 hold buffers) and changes 23:
the 16 flavors, 3 hold buffers sized up by hold repair, and 4 cells (2 port
buffers, a lane flop and a hold buffer) moved in legalization beside the
new ones. ``make pod64_final`` from the
routed database took 2 min 9 s with both final timing sessions.

============= ============ ============ ============ ============
flow final    func SS      func FF      shift SS     shift FF
============= ============ ============ ============ ============
setup (ps)    +22.6        +163.3       +140.8       +331.2
hold (ps)     +36.0        +12.9        +33.3        +12.2
============= ============ ============ ============ ============

These equal the figures of record 32's layout within 1.2 ps (shift FF hold
+12.2 ps against +11.0). Record 32 printed shift-mode figures that were not
its layout's (+190.8 / +34.2 at SS, +351.5 / +11.8 at FF); the summary files
of its final stage give +140.8 / +33.3 and +331.2 / +11.0, and its table is
corrected.

Gray report (``make pod64_signoff-gray``), latest arrival of each read bus
at SS: lane 0 465.2 ps, lane 1 471.8, lane 2 472.3, lane 3 465.0 (record 32:
495.3, 503.5, 502.7, 494.9); the write buses are unchanged (345.5 ps at
most). Widest spread 74.7 ps (lane 2 write, unchanged). At FF the latest is
274.9 ps. All 18 checks pass.

The sign-off command's electrical check, run alone on this layout
(``--only electrical``, 4 jobs), passed 13 of 13 items in 2,730 s.

Proof of the synthesized netlist against the RTL
------------------------------------------------

The first step of ``make pod64_equivalence`` gave no answer in record 32:
the search for a relation between the registers ran out at 541 s, and at
1,573 s with a budget of 2,400 s. Each report named the same hint: the
ladder through the synthesis stages stopped with two compare points
undecided, the two stages of the APB request synchronizer. The same two
points had stayed open on every earlier layout, release 1.0's too (record
10), and the proof had always come from the search alone, in under a
minute; with the queue the search no longer finishes.

Runs made to find the cause, each on the netlist and reference of record 32
(4 threads unless given):

======================================================= ====================================== =======
job                                                     result                                 wall
======================================================= ====================================== =======
unset registers chosen after the reset, budget 1,500 s  no answer, no relation found           1,280 s
mode reset, budget 1,500 s                              no answer, no relation found           1,281 s
budget 7,000 s, 8 threads                               stopped after 14 min, no answer yet    --
resets held while each clock ticks, budget 1,500 s      stopped after 8 min, no answer yet     --
search of moved registers only                          no proof; 81 points of the APB request 36 s
                                                        logic differ under names alone
lnk_apb_regs alone, synthesized apart (2 threads)       equivalent; ladder stops at the same   2 s
                                                        two registers
lnk_tx_core alone, with the queue (3 threads)           equivalent                             18 s
lnk_rx_core alone (3 threads)                           equivalent                             9 s
======================================================= ====================================== =======

The units pass, so no unit holds a difference, and the APB registers show
the ladder's stop in a second. The request synchronizer is an instance of
``lnk_sync`` with ``rst_n`` tied to 1, so the reference holds its two
stages as registers with an asynchronous reset that is tied inactive, while
synthesis writes plain flops (in the stages of the APB unit synthesized
apart, that reset is gone from the third stage on). The ladder's first rung pairs registers of one kind of
reset only. Such a register can never reset, so writing it as a plain
register changes nothing that the design does. ``scripts/ref_plain.py``
does that to the reference (2 of 68 such registers, the synchronizer's
stages) and stops on any register in a form that it does not read; ``make
ref_plain_cases`` checks one register of each reset kind and a bad input,
which fails as it must. With the rewritten reference:

============================================ =============== ======
job                                          result          wall
============================================ =============== ======
lnk_apb_regs alone                           equivalent;     2 s
                                             ladder served
release 2.0, synthesized against the RTL     equivalent;     32 s
                                             ladder served
release 2.0, routed against synthesized      equivalent      5 s
release 1.0, synthesized against the RTL     equivalent      16 s
release 1.0, routed against synthesized      equivalent      3 s
============================================ =============== ======

The two edited netlists of ``make pod64_equivalence_cases`` (an inverted
gate, the scan enable held high) still end as not equivalent, as they must.
The stopped runs of the first table were stopped to free the cores once the
cause was in hand; the runs had the sign-off command beside them.

Whole sign-off
--------------

``make pod64_signoff-run SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on this
layout, from 22:01 to 00:44 (9,624 s), with CI on a fresh clone beside it
for 12 minutes and the equivalence runs above for its first minutes:

**SIGNOFF PASS lnk_port_pod64: 29 passed; not applicable: frozen,
antenna, levels, faults, record.**

=============== ======== ========= ==============================================
check           verdict  at (s)    note
=============== ======== ========= ==============================================
lock            PASS     0
rebuilt         PASS     4         committed LEF and models equal the built ones
size            PASS     46        121,174 synthesized cells fit
structure       PASS     82        33 unread inputs, all listed
bench           PASS     147       20 of 20; the runs took 77 s in all (aim 40)
design          PASS     254
equiv           PASS     302       scan_en and scan_mode held at 0
coverage        PASS     431       lines 99.23%, branches 98.61%
placement       PASS     540
crossings       PASS     564
lvs             PASS     686
gatesim         PASS     1157      24 of 24
rtl             PASS     1238      188 of 99,954 compare points rest on
                                   20,000 random cycles
grid            PASS     1667
mutants         PASS     1861      26 of 30 (86.7%), 20 of 20 in control logic;
                                   survivors 1, 7, 17 and 27 of the draw
drc             PASS     2051      0 violations
power           PASS     3785      353.8 mW (estimate: stated SRAM power)
electrical      PASS     4452      13 of 13, ``rx_rst_n3`` buffered
parasitics      PASS     4455
slack           PASS     4460      45 of 45
corners         PASS     4460
ir              PASS     4623      VDD 1.19% (8.36 mV), VSS 1.49% (10.41 mV)
exceptions      PASS     8999
constrained     PASS     9000
clocks          PASS     9000      40 of 40; skew 31.0 ps, port skew 11.9 ps
sdc             PASS     9002
macros          PASS     9004
routing         PASS     9593      0 router violations
goals           PASS     0         6 of 6 (its time as printed)
antenna         N/A                the kit has no antenna rules
frozen          N/A                the configuration freezes nothing
levels          N/A                no hardened block
faults          N/A                no fault listed
record          N/A                20 figures written to ``runs/signoff.csv``
=============== ======== ========= ==============================================

The timing audits behind exceptions, constrained, clocks and sdc ran one at
a time on one thread (func SS from 23:18 to 23:55, shift SS from 23:56 to
00:32), and the routing check's strips waited behind them; each strip then
took about a minute. That is why the run of record 32, stopped at 2 h 20
min, had not reached them.

Slack by mode and corner (sign-off, ps):

============= ======== ======== ========
setup / hold  SS       TT       FF
============= ======== ======== ========
func          +23.5 /  +119.9 / +165.3 /
              +35.5    +22.9    +10.3
shift         +146.4 / +267.6 / +333.8 /
              +30.8    +20.9    +10.3
============= ======== ======== ========

Other figures of the run: 150,237 placed cells, 24,063 um2 of cells and
38,073 um2 of macros (utilization 65.97%), 1,516,563 um of signal wire and
1,663,153 vias; core_clk latency 340.9 ps at SS; power 353.8 mW, 274.8 of it
in the SRAMs (estimate); bench figures as in record 32 (round trip 1233.0
ns, tx 256.26 and rx 256.08 Gb/s; workload the same; timeout 12 cycles,
goal at most 12). The command's own process held 13.3 GiB at 23:01 and 13.5
GiB at 23:47; the machine had 17 to 20 GiB in use when it was looked at
(22:20, 22:36 and 23:01, with CI beside it at the first). The peak was not
sampled.

Project checks
--------------

On the routed database of this record:

===================================== ========== ===============================================
check                                 verdict    figures
===================================== ========== ===============================================
pin map (``make pod64_pin_map``)      PASS       1,175 pins, unchanged
floorplan and scan                    PASS       12 checks
Vt share and utilization              PASS       SLVT 6.9% of 150,237 cells; 66.0%
clock report                          PASS       core_clk 39.8 / 33.7 ps skew, 361.3 / 222.1 ps
                                                 insertion (SS / FF), as in record 32
Gray report                           PASS       latest 472.3 ps (SS), 274.9 ps (FF); widest
                                                 spread 74.7 ps (SS)
scan shift                            PASS       13 chains of 128 bits
four-state reset check                PASS       2,719 core cycles, fab_in_ready 1 at the end
two-step equivalence                  PASS       32 s and 5 s
abstract check                        PASS       12 of 12; largest difference 1.1 ps
hand-off set                          built      ``make pod64_handoff``: GDS, LEF, four timing
                                                 models, netlist, SPEF at both corners, SDC by
                                                 mode, reports and manifest
===================================== ========== ===============================================

The routed picture in ``runs/pod64_routed.png`` is made again from this
layout.

CI
--

``.ci/run`` on a fresh clone of cf4150e with an empty HOME, beside the
sign-off run: all 9 steps pass in 11 min 49 s (``pod64_ci-flow`` 312 s,
``pod64_equivalence`` 37 s, ``pod64_ci-bench`` 91 s, ``ci-function`` 227 s,
``ref_plain_cases`` under 1 s). On ef8eef7 (documents only since): 9 steps
in 13 min 3 s. On 37df836, with the bench's two later checks (below), a
first run stopped when the machine's disk filled (the ECO stage could not
write its database; scratch folders outside the repository were deleted);
the run after it passed all 9 steps in 12 min 18 s, beside the gatesim run
below.

Survivors of the mutant draw
----------------------------

The sign-off run left four of the 30 mutants drawn over all modules alive
(1, 7, 17 and 27). After it, the bench gained two checks (pod64/tb.patch),
each first run on copies of the RTL with the same change as the sign-off
command's mutant:

* Survivor 1 forces bit 3 of the level in the high-water compare of the
  queue, so that the most since the reset can fall as the level falls. A
  new phase of ``queue_full`` holds one destination's acks with 20 packets
  of 4 flits waiting (20 chunks), reads QUEUE_LEVEL, lets the level fall to
  0 with nothing more offered and reads it again: the most must stay what
  it was. The RTL reads 20 and 20; the copy reads 20 and then 16. The
  drained reads of ``queue_full`` (9 flits) and ``queue_cap`` now also check
  the mark against what was read before; those two checks, and the new
  phase, fail on a copy whose mark follows the level.
* Survivor 7 clears the mask of destination 46 when destination 42 ends its
  advance, one cycle before 46's own, when 42 was picked the cycle before
  46. The flag of 46 is then formed from head registers that still hold the
  picked packet. ``pair_dest`` (on the third line) offers packets of 2 to 9
  flits to two destinations one bit of the number apart, for each bit
  around 42. With the change, the RTL's assertion 'reservation above the
  window' stops the run (33 flits held and reserved for destination 46);
  with that assertion taken out, the next one, 'injection room low at a
  head issue', stops it. With packets of 2 flits alone the run passed with
  the change, since a stale flag of the same length is the right one.

``signoff run --only mutants,coverage`` on the new bench (8 jobs, 462 s):
27 of 30 (90.0%) and 20 of 20 in control logic; lines 99.23%, branches
98.61%; survivors 7, 17 and 27. Survivor 7 survives there because the
command's mutants are read without assertions, and at the ports the
change only moves heads in time, which the specification leaves free. It
stays open: a port-level check that a head never waits on window room
would catch it. Survivors 17 and 27 are mutants 15 and 26 of record 29
(the same lines: the flit check's ``ev_abort`` and ``session_q[48]`` of the
dedup lose their reset), whose proofs that no output changes rerun on this
RTL (``make mutant_proofs_pod64``): all 8 verdict lines pass, in 22 min 41
s on one thread.

The whole sign-off run above used the bench before these checks. The bench
with them passes all twelve lines (``make pod64_ci-bench``: 20 of 20 items,
the runs 84 s), and ``signoff run --only gatesim`` passes 24 of 24 on the
synthesized and final netlists (768 s at 6 jobs).

Open
----

Release 2.0 is signed off on this layout. These aims of the queue's change
stay open, none of them a sign-off item:

* Placed timing, 77.4 ps short of the aim of about 37 (record 32); the flow
  closes after the tree and repair.
* 62 tracks on 60 global-route edges over the adjusted capacity before
  detailed routing (record 32); the router left none.
* 121,174 synthesized cells (sign-off count) against the budget of 108,000;
  the remedy of record 31 is planned and not applied, since it changes the
  RTL after the freeze.
* With two banks, 253.91 to 255.32 Gb/s in the extra bench scenario of
  record 31, outside the locked runs.
* The bench's runs take 84 s in the sign-off command (aim 40 s), and the
  timeout to the first resent flit is at its limit of 12 cycles.
* Survivor 7 of the mutant draw (above).
