Release 2.0 in CI, release 1.1 laid out on its own, and the round trip over a long run
======================================================================================

Two checks of release 2.0 were weaker than the requirements: CI ran only
lock, design and bench on it, and the round-trip goal was measured in one
window of 8,100 cycles with traffic both ways. This record restores both
and, with the RTL mends of record 34 under release 1.0, moves release 1.1
from its ECO to a layout run of its own.

CI
--

``make ci`` now runs ``signoff run --only lock,design,bench,mutants,coverage``
on release 2.0's configuration (``pod64_ci-function``) and ``signoff run
--early`` on the DEF that release 2.0's own flow placed (``pod64_ci-early``),
and fails when either fails. Before, mutants and coverage ran only on
release 1.0, and the early run only inside the steps of releases 1.0 and 1.1,
which are skipped when their inputs equal ``signoff/released.md5``, whose
inputs do not include release 2.0's files. Measured on e71f20a's sources at
4 jobs beside other work:

======================= ============================================== ==========
step                    result                                         time
======================= ============================================== ==========
``pod64_ci-early``      SIGNOFF PARTIAL: placement, exceptions,        777 s
                        constrained and sdc pass
``pod64_ci-function``   SIGNOFF PARTIAL: design 14 of 14, bench 20 of  1,142 s
                        20, coverage 3 of 3, mutants pass
======================= ============================================== ==========

Release 1.1 as a layout run
---------------------------

Release 1.1 was a functional ECO on the routed layout of release 1.0: a
patch module joined to 1.0's routed netlist, then the ECO's own placement and
routing stages. With the mends of record 34 in release 1.0's RTL, that ECO
no longer describes release 1.1, whose RTL carries the same mends. Release
1.1 is now synthesized from its patched RTL and laid out by the stages and
settings of release 1.0 in folders of its own (``RELEASE=1.1``, ``make
busy_limit_STAGE``). Its configuration loses the ECO's ``[frozen]`` table and
its five size-of-change goals, and gains a ``[[rebuilt]]`` check of its LEF
against ``views/lnk_port.lef``. The ECO's scripts, patch module and cases
stay in the tree, out of the build and CI; they run at commit e71f20a.

The pins step of release 1.0 slides the west-edge groups along their regions
toward the netlist's cells, so a new netlist moves them: release 1.1's first
layout had 526 of its 1,177 pins elsewhere than release 1.0's LEF, and so
did release 1.0's own layout with the mends. Both releases now place every
pin where the committed LEF has it (``flow/pins_released.tcl``), so their
LEFs equal the one that chips were placed against.

Round trip over a long run
--------------------------

The round_trip run put the far chips at the derived bound and measured one
window of 8,100 cycles with the far chips sending at the lane rate too. The
port's own ACKs for that traffic fill PHY cycles in which no data packet
fits its window, and they count in the rate. The run now measures four
windows of 14,000 cycles after a warm-up of 9,000 with traffic both ways,
then eight with the far chips sending only their acks, and its figure is the
lower mean. On the mended RTL of record 34, each run at the bound (round
trip 1,233 ns):

====== ================== ============================ ===============
seed   both ways (Gb/s)   one way, mean (Gb/s)         lowest window
====== ================== ============================ ===============
5      256.26             251.38                       250.12
6      256.26             251.81                       250.13
7      256.26             252.52                       251.38
8      256.26             249.00                       247.84
====== ================== ============================ ===============

One way the windows fall from about 254 to about 250 Gb/s over the run. With
uniformly random destinations a destination often draws more than the 23
flits that its 32-flit window lets through in a round trip; its packets then
fill the queue, ``fab_in_ready`` falls, and the PHY port waits. The same run
with the far chips closer shows the limit (seed 5, e71f20a's RTL, one way):
256.00 Gb/s at a round trip of 1,033 ns (lowest window 255.17), 256.20 at
833 ns and 256.00 at 633 ns. The goal is missed one way and stands in
``signoff/pending`` with these figures; the 32-flit window is fixed by the
requirements.

What was not run
----------------

``make ci`` end to end on a fresh clone is in record 36 with the release
runs; the figures above are of its steps alone.
