# lnk_port

lnk_port is one fabric link port of a multi-chip accelerator die: a flat block on ASAP7 at a core clock of
1.35 GHz (740 ps) with 33 SRAM macros. It sends the fabric's packets over a 256-bit PHY port to any of the
chips it tracks, keeps every flit in a per-destination retransmit window until the far end acknowledges it,
and resends go-back-N on timeout over the alternate path. On the receive side it locks four 64-bit lanes on
their alignment markers, deskews them, checks CRC-32, drops duplicates against a per-source bitmap and
delivers good packets to the fabric. The sizing parameter DESTS is set to 32 destinations in releases 1.0
and 1.1, and to 64 in release 2.0. Release 1.1 adds a busy limit, which fails a destination whose consumer has stalled for good
instead of blocking the pod behind it, and fixes the split retry decision of release 1.0. It was released as a
functional ECO on the routed layout of release 1.0 (`eco/`, records 17 to 19), and is now laid out from its
patched RTL by the flow of release 1.0, with the same floorplan, pins and settings, in folders of its own
(`make busy_limit_STAGE`). The ECO's scripts, patch module and cases stay in the tree, out of the build, and
they run at commit e71f20a.

<img src="runs/lnk_port_placed.png" width="520" alt="floorplan: SRAM macros in grey, standard cells coloured by unit, pins by edge">

**Release 1.0**, figures from commit 7eb974a (record 14). **Signed off**: `make signoff` on a clean checkout of that commit gave SIGNOFF PASS and passed every project check. `signoff run --release` on the same clone also gave SIGNOFF PASS (record 15). `make signoff` on a clean checkout of 9c63f57, which rebuilds release 1.0 unchanged, gave the same verdict and figures (record 19), and so did the first `make signoff` of all three releases, on a clean checkout of 75953db (record 30). Known limits and open items are listed in the integration notes, under Open items, and `signoff/pending` holds no row of release 1.0.

**Known fault of release 1.0**: a write of RETRY_LIMIT that lands between the table entry's give-up decision and the resend unit's can split them and wedge a destination, with `fab_in_ready` held low (design review E2). The bench run `+test=limit_write` shows it on the 1.0 RTL (record 17); release 1.1 fixes it. The integration notes give the workaround for 1.0.

**Release 1.1**, commit bb5dc04 (records 17 to 19). **Signed off**: on a clean checkout, `make signoff` gave SIGNOFF PASS for release 1.0 and every project check passed; release 1.1 first failed one item (`electrical:port_buffers`), and after the fix in bb5dc04 the same clone gave SIGNOFF PASS lnk_port_busy_limit: 29 passed, with every project check of 1.1 passing (record 19). The `make signoff` of all three releases on a clean checkout of 75953db gave SIGNOFF PASS lnk_port_busy_limit again with record 19's figures (record 30). `signoff/pending` holds no row of release 1.1.

**Release 2.0** (lnk_port_pod64), the function of release 1.1 at DESTS = 64 so that the port reaches every chip of a 64-chip pod, with an injection queue of its own, on a new outline with spare cells for metal-only changes (`pod64/`, records 21 to 33). Its first layout (commit 75953db, records 21 to 30) passed every check of the sign-off command but one goal: at the derived round-trip bound of 1,233 ns the one injection stream carried 114.38 Gb/s toward the far chips against 256, because the packet at its head held every destination while it waited for its own window (design review D2). That layout was not released. The RTL freeze of 5845e76 was lifted for the queue alone, with that goal as its reason. Packets now wait in a pool of 512 flits in 4 macros of their own (fakeram_256x128, beyond the requirements' list of 33; 37 in all), and the egress sends the next packet of any destination whose window has room for it, so that a destination waiting for acks holds only its own packets; order per destination is kept, across destinations it is free (interface, Injection in release 2.0). At the bound the port now sends 256.26 Gb/s toward the far chips and 256.08 from them (record 31). **RTL freeze** at commit 4914a11, with the outline of its first full pass: die 262.602 x 366.930 um (96,357 um2), core 260.442 x 364.770 um, utilization 66.0% (record 32). A second ECO round on that layout puts back the port buffer of `rx_rst_n3` and moves the sixteen Gray read-pointer launch flops to LVT, and the reference of the proof against the RTL writes the APB request synchronizer's tied-off resets as plain registers, so that the two-step equivalence proof passes again (record 33; no RTL change). **Signed off**: the whole sign-off command on that layout gives SIGNOFF PASS lnk_port_pod64, 29 checks passed (setup +23.5 ps, hold +10.3 ps, IR drop VDD 1.19% and VSS 1.49%, 2 h 40 min at 8 jobs), and every project check passes, the Gray report at 472.3 ps at SS (record 33). Two bench checks came after that run, for mutants that survived it (a high-water phase in `queue_full` and the run `pair_dest`); with them lock, design, bench, mutants, coverage and gatesim pass again. The release run of all three releases on one clean commit (`make signoff`, and `signoff run --release`) has not been made on this layout. Open aims, none of them a sign-off item (record 33): placed timing misses its aim of about 5% by 77.4 ps; global routing leaves 60 edges over the adjusted capacity before detailed routing; the synthesized count of 121,174 cells is over the budget of 108,000 (remedy planned in record 31, not applied since it changes the frozen RTL); with two banks the queue loses up to 0.9% of the PHY rate when the fabric offers a little less than the PHY takes, which the locked runs do not show (record 31); the bench's runs take 84 s against the aim of 40 s; the timeout to the first resent flit is at its limit of 12 cycles; and survivor 7 of the mutant draw is caught only by the RTL's assertions in the new run `pair_dest`, which the sign-off command's mutants do not hold.

## Targets and results

Each figure names its record in `runs/` (`runs/runs.rst`). Figures that rest on the SRAMs' typical-only
timing view or on the stated macro power are estimates and are marked so.

| target (specification) | limit | release 1.0 | record | release 1.1 | record | release 2.0 | record |
|---|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +7.3 ps (functional); +172.4 ps (shift); estimate where a path meets an SRAM | 14 | +17.7 ps (sign-off); +169.8 ps shift (flow) | 19 | +23.5 ps (sign-off, functional); +146.4 ps (sign-off, shift); estimate where a path meets an SRAM | 33 |
| hold at SS, TT and FF, both modes | slack >= 0 | +8.8 ps worst (shift, FF) | 14 | +8.4 ps worst (sign-off) | 19 | +10.3 ps worst (sign-off, both modes at FF) | 33 |
| port budgets (lanes 350 ps, PHY 300 ps, fabric 370 ps, APB 5 ns), port registers within 30 ps of the mean | as locked | sign-off sdc, constrained, exceptions and clocks pass; port skew 24.1 ps | 14 | sdc, constrained, exceptions and clocks pass; port skew 23.3 ps | 19 | sign-off sdc, constrained, exceptions and clocks pass; port skew 11.9 ps | 33 |
| Gray pointer buses, every bit from the source clock edge to its first synchronizer | under 500 ps | 452.7 ps worst (SS), 250.4 ps (FF); flop to synchronizer 156.7 ps (SS) | 14 | 452.7 ps worst (SS), 250.4 ps (FF) | 19 | 472.3 ps worst (SS, lane 2 read), 274.9 ps (FF); the read launch flops in LVT | 33 |
| Gray pointer arrival spread within each bus | under 120 ps | 73.6 ps worst (SS), 34.5 ps (FF) | 14 | 73.6 ps worst (SS), 34.5 ps (FF) | 19 | 74.7 ps worst (SS), 32.8 ps (FF) | 33 |
| clock skew, every domain, register and SRAM pins | 60 ps | core_clk 50.4 ps (SS), 41.6 ps (FF); lane and APB clocks at most 20.9 ps | 14 | core_clk 50.4 ps (SS), 41.6 ps (FF); lane and APB clocks at most 20.9 ps | 19 | core_clk 39.8 ps (SS), 33.7 ps (FF); lane and APB clocks at most 19.1 ps | 33 |
| insertion delay, every domain | 380 ps | core_clk 323.1 ps (SS); others at most 150.3 ps | 14 | core_clk 323.1 ps (SS); others at most 150.3 ps | 19 | core_clk 361.3 ps (SS), 222.1 ps (FF); others at most 177.2 ps | 33 |
| timeout to first resent flit at the PHY port | at most 12 cycles | 11 cycles | 14 (bench) | 11 cycles | 17 (bench) | 12 cycles | 33 (bench) |
| throughput, each way | 256 Gb/s | tx 256.26 Gb/s, rx 256.08 Gb/s | 14 (bench) | tx 256.26 Gb/s, rx 256.08 Gb/s | 17 (bench) | tx 256.26 Gb/s, rx 256.08 Gb/s with all 64 active, and at the derived round-trip bound (1,233 ns) tx 256.26, rx 256.08 Gb/s with the injection queue (114.38 without it) | 31, 33 (bench) |
| utilization (cells, taps and macros over the core) | 66% | 66.0% | 14 | 66.4% | 19 | 66.0% | 33 |
| outline, aspect and long edges | at most 76,700 um2; 1.4, west and east | die 234.36 x 327.24 um = 76,692 um2 (aspect 1.396), core 232.20 x 325.08 um | 14 | unchanged, LEF equal to release 1.0's | 19 | own outline, frozen again with the RTL: die 262.602 x 366.930 um = 96,357 um2 (aspect 1.397), core 260.442 x 364.770 um | 32 |
| SLVT share of instances | at most 28% | 2.9% of 102,809 cells | 14 | 3.1% of 105,032 cells | 19 | 6.9% of 150,237 cells | 33 |
| static IR drop per rail | 2% | VDD 1.40%, VSS 1.12% (estimate: SRAM power as the requirements state it) | 14 | VDD 1.40%, VSS 1.12% (estimate) | 19 | VDD 1.19%, VSS 1.49% (sign-off, estimate) | 33 |
| power | reported | 302.6 mW with the sustained workload, 239.6 mW of it in the SRAMs (estimate) | 14 | 303.4 mW with the sustained workload (estimate) | 19 | 353.8 mW with the sustained workload, 274.8 mW of it in the SRAMs (estimate) | 33 |
| DRC and LVS | clean | pass (the kit's KLayout deck; LVS by tracing, SRAMs as black boxes) | 14 | pass | 19 | pass | 33 |
| placed instances | about 80,000 | 94,019 placed standard cells at DESTS = 32, 102,809 after routing (128,712 placed at 64, record 01) | 14 | 2,224 cells added, 354 of them flops, 1 removed, 99 resized, none of 1.0 moved; 85,549 synthesized (patched RTL) | 19 | 137,708 placed standard cells, 150,237 after routing, 1,272 of them spares; 121,174 synthesized (budget of the queue's change 108,000, over; remedy planned) | 31, 32, 33 |
| equivalence of the routed netlist with the RTL | proved | proved as a chain of two proofs (synthesized against RTL, routed against synthesized), scan held off | 14, 10 | proved as the same chain against the patched RTL; equiv passes | 19 | proved as the same chain of two proofs (32 s and 5 s), scan held off; equiv passes | 33 |
| bench mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 20 of 20; lines 98.95%, branches 98.25% | 14, 09 | 28 of 30, 20 of 20; lines 99.42%, branches 98.47% | 17 | 26 of 30 in the sign-off run; 27 of 30 and 20 of 20 with the bench's new checks (survivor 1 caught); lines 99.23%, branches 98.61%; survivors 17 and 27 proved to change no output, 7 open | 33 |
| timing abstract against flat routed timing | within 2 ps | 0.8 ps worst over 2,256 port slacks in each mode and corner | 14 | 0.8 ps worst | 19 | 1.1 ps worst | 33 |
| CI (`make ci`) on a fresh clone | about 30 minutes | 14 min 33 s on the release commit (21 min 10 s on a busy machine) | 13 | 23 min 55 s with the ECO's steps | 20 | 12 min 18 s, 9 steps, on a fresh clone of 37df836 beside a gatesim run (11 min 49 s on cf4150e beside the sign-off run) | 33 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind `lnk_sram_*`, `lnk_icg`, `lnk_sync`, `lnk_reset_sync` |
| `models/` | behavioural models of the four SRAM macros and of the clock-gate cell, for simulation |
| `tb/` | the self-checking top-level testbench with its far-end pod model (twelve runs, listed in `design.json`) |
| `eco/` | release 1.1: the RTL and bench patches, the bench runs, the patch module with its constraints, and the message models |
| `pod64/` | release 2.0: its RTL and bench patches on top of release 1.1's, its bench runs and its layout settings |
| `model/` | two Murphi models of the protocol and of the destination-table pipeline, and a Python reference model |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | one Tcl script per layout stage, from floorplan to ECO, views, hand-off SDC, GDS and pictures |
| `views/` | the LEF abstract and the four timing models of the released layout, generated by `make views_commit`; those of release 2.0 in `views/pod64` (`make pod64_views_commit`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, a record of each run that decided something, the reports of the released layout and the layout pictures |
| `tests/cases/` | bad inputs that each of the project's checks is seen to fail on |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
the tools named in `tools/README.rst`, Verilator, KLayout and OpenROAD, and the ASAP7 platform under
`$FLOW_HOME`. `build/` may be a link to a cache folder; every result is rebuilt from committed files, and a
stage runs again only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: release 2.0's flow through routing, ECO and final timing, the gate on its reports, its two-step proof, its floorplan and scan check, `signoff run --early` on its placed DEF and `signoff run --only lock,design,bench,mutants,coverage`; then, only when their inputs differ from `signoff/released.md5` (it says which), the flows of releases 1.0 and 1.1, each with its gate, two-step proof, early sign-off run and floorplan check, and the checksum comparison (about 36 minutes more at 4 threads beside other work: the flows from synthesis 12 min 34 s for 1.0 and 7 min 5 s for 1.1, the early runs 7 min 21 s and 7 min 39 s, the proofs 42 s and 33 s); and always `signoff run --only lock,design,bench,mutants,coverage` for 1.0, `signoff run --only lock,design,bench` for 1.1 and the bad inputs of the reference rewrite (`make ref_plain_cases`). It took 12 min 18 s on a fresh clone before release 2.0's early run, mutants and coverage came in (record 33). These add about 19 minutes, so CI now takes about 31: the early run took 11 min (at 4 jobs, beside other work, most of it in single-threaded timing audits), and the mutants and coverage 462 s at 8 jobs (record 33; 19 min at 4 jobs beside other work, with the bench) |
| `make layout` | synthesis to GDS, with the final netlist, SPEF and timing views (about 8 minutes) |
| `make signoff` | all three releases, each on its own layout to GDS, then the hand-offs, the whole sign-off command on each configuration (`-j 12` for 1.0 and 1.1, `-j 4` for 2.0; `SIGNOFF_JOBS`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), every project check on each layout and the comparison of the 1.0 and 1.1 netlists and DEFs with `signoff/released.md5`; `SIGNOFF_RELEASES` picks some while working. On a clean checkout of 75953db all 31 steps passed in 4 hours 16 minutes: builds 26 minutes, hand-offs 10, the sign-off command 104 minutes on release 2.0 at 4 jobs, 60 on release 1.0 and 52 on release 1.1 at 12, with 18.3 GB for the largest process and 28.7 GB in use on the machine at most (record 30) |
| `make busy_limit_STAGE` | any stage or check above for release 1.1 (`busy_limit_layout`, `busy_limit_equivalence`, `busy_limit_handoff`, ...), in `build/busy_limit` with the scripts and settings of release 1.0; its hand-off fails unless its LEF equals `views/lnk_port.lef` |
| `make pod64_STAGE` | any stage or check above for release 2.0 (`pod64_synth`, `pod64_layout`, `pod64_equivalence`, `pod64_signoff-clocks`, ...), in `build/pod64` with `pod64/layout.tcl`; `make pod64_layout` takes about 10 minutes from synthesis to GDS (record 22) |
| `make released_check`, `make released_inputs` | the final netlists and DEFs of releases 1.0 and 1.1, or their inputs, against `signoff/released.md5` (record 24); `make released_record` writes the file again, with `NEW_RELEASE=1` when a released layout changes; `make released_cases` runs its bad inputs |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode, the Gray and clock reports, the abstract check and a manifest (`make busy_limit_handoff` puts that of release 1.1 in `build/handoff_busy_limit`) |
| `make trial_top` | the block's LEF in a wrapper die, every signal pin routed to the die's edge on M1 to M7 (record 16) |
| `make bench_1_0_on_busy_limit` | the twelve runs of the release 1.0 bench on the patched RTL |
| `make equivalence` | the routed netlist proved equal to the RTL as a chain of two proofs that must both pass: the synthesized netlist against the RTL, and the routed netlist against that synthesized netlist, register by register, with scan held off (record 10) |
| `make check_cases`, `make abstract_cases`, `make equivalence_cases`, `make flow_gate_cases`, `make pin_map_cases` | the bad inputs of the project's own checks, each of which must fail |
| `make model` | the Murphi models, the pick model of release 2.0's injection queue among them (outside CI; needs the Debian package rumur) |

Flat timing across a hierarchy does not apply: the block is one flat level.
