Bench of release 2.0 at 64 destinations
=======================================

The bench of release 2.0 is that of release 1.1 with ``pod64/tb.patch`` on
top (CHIPS = 64), and ``pod64/bench_runs.txt`` folds its runs into twelve,
the sign-off command's limit. ``scripts/eco_design.py --keep`` fails unless
every run of release 1.0 and every run of ``eco/bench_runs.txt`` stands in the
list with its seed and plusargs, and it failed as it must on a list without
busy_stall and on one without ``+busy=1``.

Changes for 64
--------------

* Every read of FAILED and BUSY_FAILED takes LO and HI as one 64-bit value,
  the first access after each reset too (D1). Failures land on chips 44 and
  56 and on 9 and 6, busy failures on 34, 48 and 36 and on 9 and 1, and
  limit_write uses chip 41. The workload checks PATH_INIT on every offer and
  head to all 64 destinations, and resyncs of 56 and 6 reload the opposite
  path from PATH_INIT_HI and PATH_INIT_LO.
* The untracked-chip part of the workload prints at 64 that it is skipped,
  because chip IDs are 6 bits and none is at or above DESTS.
* resend_to_tail holds three 9-flit packets, since five do not fit a 32-flit
  window.
* New tests: ``pick_all`` expires all 64 deadlines in one cycle and checks
  that each destination is resent exactly once, in round-robin order, at most
  8 cycles apart (504 cycles for the round), and then 64 single losses, each
  resent at most 11 cycles after its deadline. ``clear_walk`` reads
  STATUS[9] inside and after the 64-cycle walk and resets again inside the
  walk with all 64 sources above their base. ``round_trip`` is the workload
  with the far end's latency at the derived bound (D2).

Runs
----

On the RTL of commit 5845e76, ``signoff run signoff/lnk_port_pod64.toml
--only lock,design,bench``:

============================================ ===================================================
run                                          result
============================================ ===================================================
``+test=workload +seed=1``                   pass, tx 256.26 Gb/s, rx 256.08 Gb/s, 64 active
``+test=timeout+pick_all +seed=2``           pass, timeout 11 cycles
``+test=paths +seed=3``                      pass
``+test=window +seed=4``                     pass
``+test=stall+round_trip +seed=5``           **fail**: 114.38 Gb/s sent, 256.08 received at a
                                             round trip of 1,233.0 ns
``+test=session +seed=6``                    pass
``+test=reset_each +seed=7 +busy=1``         pass
``+test=reset_min +seed=8 +busy=1``          pass
``+test=faults+faults +seed=9``              pass
``+test=corners+edges+clear_walk +seed=11``  pass
``+test=busy_limit +seed=13``                pass
``+test=busy_stall+limit_write +seed=14``    pass
============================================ ===================================================

The runs took 41 s. The timeout path is 10 or 11 cycles at 64 on
destinations of both halves; with an offer first, the offer leaves at 8
cycles and the resent head at 11.

RTL faults found at 64
----------------------

Two runs failed on the first RTL of release 2.0, and ``pod64/rtl.patch`` now
mends both. Neither can show at DESTS = 32, and releases 1.0 and 1.1 are
unchanged.

* busy_limit (and timeout at seed 23): TX_DISCARDED_FLITS grew by 96 instead
  of 32. ``evt_discarded`` took ``rd_tail - rd_head`` at 7 bits from 6-bit
  pointers, so a discarded window across the pointer wrap read 64 too many.
  The difference is now taken at pointer width.
* clear_walk: with CTRL.enable as the first write after a reset,
  fab_in_ready rose 46 cycles after the release, inside the 64-cycle dedup
  clear walk that the specification says the port waits for. Only the
  receive side waited. The transmit side now sees enable only once the walk
  has ended.

The round trip
--------------

The derived bound (lnk_port specification, Window and round trip) is
1,233 ns at 64. The bench gives the far end 1,202 ns, the bound less the
port's own 31 ns. The random workload then sends 114.4 Gb/s, with 127.5 Gb/s
over a longer window. A sweep of the far-end latency in a scratch copy of the
bench, outside the committed runs, showed why:

* Random destinations kept 256 Gb/s only up to a round trip of about 30 ns
  (8 of 10 seeds; seed 6 gave 255.31). Seed 6 gave 251.7 at 231 ns, 217 at
  431 ns and 154 at 831 ns.
* With destinations taken in turn, packets of random length kept 256 up to
  about 930 ns and gave 253 to 255 at 980 to 1,030 ns. 9-flit packets kept
  256 at 1,431 ns.
* Release 1.1's RTL at 32 with random destinations kept 256 only up to about
  430 ns, against a derived 1,545 ns.

A destination that draws more than 23 flits within a round trip stalls the
packet at the head of injection, and every destination waits behind it. The
bound holds only for traffic spread evenly over the destinations. The run
stays in as a miss (``signoff/pending``), and the specification and
integration notes now say so.

Bad inputs
----------

On scratch copies of the RTL, a FAILED_HI that reads 0 fails timeout, paths,
stall, busy_limit and busy_stall. A BUSY_FAILED_HI that reads 0 fails
reset_each, busy_limit and busy_stall, and a PATH_INIT_HI that is ignored
fails workload and paths.

Mutants and coverage
--------------------

The sign-off command's mutants and coverage checks need every run to pass,
so they do not run on the configuration while round_trip fails. They were
measured on a scratch copy of the design file without the round_trip test:
see record 24.
