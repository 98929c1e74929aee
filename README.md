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

**Nine RTL mends** changed all three releases: the seven of record 34 (the deskew search at small AM_INTERVAL, the dedup range check of a second packet, the start of an offer drawn just after a failure, heads of length 10 to 15, the deadline of a failed destination, ACKs that release dropped under 2-flit traffic, and the ACK by age near 0xFFFF) and the two of record 37: the deskew checks its alignment by CRC where the marker arrivals allow two groupings, and release applies a destination's held ACK before a control flit of that destination that arrived after it. Each has a bench test that fails on the RTL before its mend and passes after it, at the same seed in every release. All three releases are laid out again with them (record 37), releases 1.0 and 1.1 on their frozen outline with their pins where the committed LEF has them, and release 2.0 on its own.

**Release 1.0** was signed off at commit 7eb974a (records 14 and 15) and again on the clean checkout of 75953db (record 30); the RTL and layout that this tree builds carry the mends and are not the signed-off ones. Its layout with the mends closes in the flow at +10.0 ps setup and +12.2 ps hold, with a margin of 20 ps for the repair after the clock tree (record 37). Every project check passes but the hand-off's abstract check, 8.3 ps off at one port (`signoff/pending`). The whole sign-off command has not been run on this layout, and lock, design, bench, mutants and coverage pass in CI on a fresh clone of 20fb434 and again with the final bench (`--only`: mutants 27 of 30 and 20 of 20, lines 98.78%, branches 98.12%; record 37). Its slack and electrical checks alone pass (setup +16.4 ps, hold +10.9 ps). **Not signed off at this commit.**

**Known fault of release 1.0**: a write of RETRY_LIMIT that lands between the table entry's give-up decision and the resend unit's can split them and wedge a destination, with `fab_in_ready` held low (design review E2). The bench run `+test=limit_write` shows it on the 1.0 RTL (record 17); release 1.1 fixes it. The integration notes give the workaround for 1.0.

**Release 1.1** was signed off as an ECO on release 1.0's layout at commit bb5dc04 (records 17 to 19) and again at 75953db (record 30). It is laid out from its patched RTL by release 1.0's flow (record 35), now with the mends: +8.5 ps setup and +12.5 ps hold in the flow, its LEF equal to release 1.0's, and every project check passing but the abstract check, 6.1 ps off at one port (record 37, `signoff/pending`). The whole sign-off command has not been run on this layout, and lock, design and bench pass in CI on a fresh clone of 20fb434 (record 37). Its slack and electrical checks alone pass (setup +10.0 ps, hold +11.0 ps), after its ECO round was made to repair slew on the extracted layout (record 37). **Not signed off at this commit.**

**Release 2.0** (lnk_port_pod64), the function of release 1.1 at DESTS = 64 so that the port reaches every chip of a 64-chip pod, with an injection queue of its own, on a new outline with spare cells for metal-only changes (`pod64/`, records 21 to 37). Packets wait in a pool of 512 flits in 4 macros of their own (fakeram_256x128, beyond the requirements' list of 33; 37 in all), and the egress sends the next packet of any destination whose window has room for it, so that a destination waiting for acks holds only its own packets; order per destination is kept, across destinations it is free (interface, Injection in release 2.0). The outline was frozen with the RTL at 4914a11 (die 262.602 x 366.930 um, 96,357 um2; record 32); the freeze was lifted for the nine mends alone, and the layout was made again from synthesis on that outline (record 37), with the second ECO round of record 33 (port buffers, LVT Gray read flops) still a stage of its flow. The whole sign-off command on this layout (record 37) ran with the bench from before four checks that the two new mends needed. Lock, rebuilt, size, structure, bench, design, placement, coverage, equiv, crossings, LVS, grid, gatesim (24 of 24), rtl, DRC, power, electrical, parasitics, slack and corners passed, and mutants failed at 25 of 30 (survivors 5 and 7 in the mended code); sdc, exceptions, constrained, clocks, IR drop, macros, routing and goals had not reported when this was written. With the final bench, bench, coverage, mutants (27 of 30 and 20 of 20) and gatesim (24 of 24) pass (`--only`). Release 2.0 is **not signed off** at this commit (`signoff/pending`). Every project check passes on the layout, the Gray report at 486.7 ps at SS. The round-trip goal is missed: with the far chips at the derived bound of 1,233 ns, over seeds 1 to 128 of the round_trip run, the port sends a lowest mean of 240.21 Gb/s and a lowest window of 212.05 when the far chips send only their acks, and 253.15 and 243.84 with traffic both ways (record 37, `signoff/pending`; the integration notes give the table). Open aims, none of them a sign-off item: placed timing reads -43.5 ps against its aim of about 5% (37 ps); global routing leaves 50 edges over the adjusted capacity before detailed routing; the synthesized count of 127,114 cells is over the budget of 108,000 (remedy planned in record 31, not applied); with two banks the queue loses up to 0.9% of the PHY rate when the fabric offers a little less than the PHY takes (record 31); the bench's runs take longer than the aim of 40 s; the timeout to the first resent flit is at its limit of 12 cycles; a mutant of the egress mask in `lnk_tx_arb` is not caught by the bench; and the review of the mends left the cases M2 and M4 open (design review).

## Targets and results

Each figure names its record in `runs/` (`runs/runs.rst`). Figures that rest on the SRAMs' typical-only
timing view or on the stated macro power are estimates and are marked so.

| target (specification) | limit | release 1.0 | record | release 1.1 | record | release 2.0 | record |
|---|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +16.4 ps (sign-off slack check alone); +10.0 ps functional and +191.0 ps shift in the flow | 37 | +10.0 ps (sign-off slack check alone); +8.5 ps functional and +178.4 ps shift in the flow | 37 | +9.4 ps functional and +183.8 ps shift in the flow; the sign-off slack check passes; estimate where a path meets an SRAM | 37 |
| hold at SS, TT and FF, both modes | slack >= 0 | +10.9 ps (sign-off slack check alone); +12.2 ps worst in the flow | 37 | +11.0 ps (sign-off slack check alone); +12.5 ps worst in the flow | 37 | +12.1 ps worst in the flow; the sign-off slack check passes | 37 |
| port budgets (lanes 350 ps, PHY 300 ps, fabric 370 ps, APB 5 ns), port registers within 30 ps of the mean | as locked | flow gate passes (every endpoint constrained); sign-off sdc, constrained, exceptions and clocks not run on this layout | 37 | as release 1.0 | 37 | flow gate passes; sign-off sdc, constrained, exceptions and clocks had not reported | 37 |
| Gray pointer buses, every bit from the source clock edge to its first synchronizer | under 500 ps | 494.0 ps worst (SS, lane 0 read), 271.8 ps (FF) | 37 | 470.7 ps worst (SS, lane 0 read), 258.2 ps (FF) | 37 | 486.7 ps worst (SS, lane 2 read), 276.0 ps (FF); the read launch flops in LVT | 37 |
| Gray pointer arrival spread within each bus | under 120 ps | 56.0 ps worst (SS), 22.9 ps (FF) | 37 | 62.1 ps worst (SS), 30.2 ps (FF) | 37 | 68.2 ps worst (SS), 29.1 ps (FF) | 37 |
| clock skew, every domain, register and SRAM pins | 60 ps | core_clk 33.9 ps (SS), 20.5 ps (FF); lane and APB clocks at most 16.8 ps | 37 | core_clk 51.0 ps (SS), 38.9 ps (FF); lane and APB clocks at most 21.1 ps | 37 | core_clk 46.8 ps (SS), 36.8 ps (FF); lane and APB clocks at most 19.7 ps | 37 |
| insertion delay, every domain | 380 ps | core_clk 335.9 ps (SS); others at most 162.1 ps | 37 | core_clk 333.0 ps (SS); others at most 139.9 ps | 37 | core_clk 372.5 ps (SS); others at most 154.3 ps | 37 |
| timeout to first resent flit at the PHY port | at most 12 cycles | 11 cycles | 36 (bench) | 11 cycles | 36 (bench) | 12 cycles | 36 (bench) |
| throughput, each way | 256 Gb/s | tx 256.26 Gb/s, rx 256.08 Gb/s; 256.26 with 2-flit packets alone and with 2 to 9 | 34, 36 (bench) | the same | 34 (bench) | tx 256.26, rx 256.08 Gb/s with all 64 active, and with 2-flit packets alone; at the derived round-trip bound (1,233 ns), over seeds 1 to 128 of the round_trip run, both ways a lowest mean of 253.15 and a lowest window of 243.84 Gb/s, one way 240.21 and 212.05 (missed, `signoff/pending`) | 35, 37 (bench) |
| utilization (cells, taps and macros over the core) | 66% | 67.1% | 37 | 67.5% | 37 | 67.2% | 37 |
| outline, aspect and long edges | at most 76,700 um2; 1.4, west and east | die 234.36 x 327.24 um = 76,692 um2 (aspect 1.396), core 232.20 x 325.08 um; LEF unchanged since record 14 | 14, 37 | unchanged, LEF equal to release 1.0's | 37 | own outline, frozen with the RTL: die 262.602 x 366.930 um = 96,357 um2 (aspect 1.397), core 260.442 x 364.770 um | 32 |
| SLVT share of instances | at most 28% | 8.8% of 113,440 cells | 37 | 4.2% of 114,261 cells | 37 | 7.1% of 158,152 cells | 37 |
| static IR drop per rail | 2% | not run on this layout (sign-off) | 37 | not run on this layout (sign-off) | 37 | not reported by the sign-off run yet | 37 |
| power | reported | not run on this layout (sign-off) | 37 | not run on this layout (sign-off) | 37 | the sign-off power check passes (estimate); its figure comes with the run's report, not yet written | 37 |
| DRC and LVS | clean | router 0 violations; sign-off deck not run on this layout | 37 | router 0 violations; sign-off deck not run on this layout | 37 | LVS and the DRC deck pass (sign-off); router 0 violations | 37 |
| placed instances | about 80,000 | 92,981 synthesized at DESTS = 32, 113,440 after routing | 37 | 94,592 synthesized, 114,261 after routing | 37 | 127,114 synthesized (budget of the queue's change 108,000, over; remedy planned), 158,152 after routing, spares included | 37 |
| equivalence of the routed netlist with the RTL | proved | proved as a chain of two proofs (synthesized against RTL, routed against synthesized), scan held off | 37 | the same, against the patched RTL | 37 | the same chain; equiv passes (sign-off) | 37 |
| bench mutants, coverage | 26 of 30, 14 of 20; 90% | 27 of 30, 20 of 20; lines 98.78%, branches 98.12% (`--only`) | 37 | bench and design pass in CI; mutants and coverage are run on releases 1.0 and 2.0 | 37 | 27 of 30, 20 of 20; lines 98.99%, branches 98.38% (`--only`, final bench) | 37 |
| timing abstract against flat routed timing | within 2 ps | 8.3 ps at `fab_in_ready` (setup, shift slow) and 4.8 ps (hold, func and shift fast), the other 2,255 within 2 ps (missed, `signoff/pending`) | 37 | 6.1 ps at `fab_out_valid` (setup, func slow), the other 2,255 within 2 ps (missed, `signoff/pending`) | 37 | 0.7 ps worst | 37 |
| CI (`make ci`) on a fresh clone | about 30 minutes | 45 min 14 s, 11 steps, on a fresh clone of 20fb434 beside the sign-off run of release 2.0 and other work | 37 |  |  |  |  |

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
| `make ci` | the test command of CI: release 2.0's flow through routing, ECO and final timing, the gate on its reports, its two-step proof, its floorplan and scan check, `signoff run --early` on its placed DEF and `signoff run --only lock,design,bench,mutants,coverage`; then, only when their inputs differ from `signoff/released.md5` (it says which), the flows of releases 1.0 and 1.1, each with its gate, two-step proof, early sign-off run and floorplan check, and the checksum comparison (about 36 minutes more at 4 threads beside other work: the flows from synthesis 12 min 34 s for 1.0 and 7 min 5 s for 1.1, the early runs 7 min 21 s and 7 min 39 s, the proofs 42 s and 33 s); and always `signoff run --only lock,design,bench,mutants,coverage` for 1.0, `signoff run --only lock,design,bench` for 1.1 and the bad inputs of the reference rewrite and of the round-trip sweep (`make ref_plain_cases`, `make round_trip_sweep_cases`). On a fresh clone of 20fb434 with an empty HOME, beside the sign-off run of release 2.0 and other work, its 11 steps passed in 45 min 14 s, over the aim of about 30: release 2.0's flow 10 min 6 s, its early run 9 min 10 s (most of it single-threaded timing audits), its sign-off groups 15 min 31 s, release 1.0's groups 8 min 5 s, and the flows of 1.0 and 1.1 skipped (record 37) |
| `make layout` | synthesis to GDS, with the final netlist, SPEF and timing views (about 11 minutes at 8 threads, record 36) |
| `make signoff` | all three releases, each on its own layout to GDS, then the hand-offs, the whole sign-off command on each configuration (`-j 12` for 1.0 and 1.1, `-j 4` for 2.0; `SIGNOFF_JOBS`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), every project check on each layout and the comparison of the 1.0 and 1.1 netlists and DEFs with `signoff/released.md5`; `SIGNOFF_RELEASES` picks some while working. On a clean checkout of 75953db all 31 steps passed in 4 hours 16 minutes: builds 26 minutes, hand-offs 10, the sign-off command 104 minutes on release 2.0 at 4 jobs, 60 on release 1.0 and 52 on release 1.1 at 12, with 18.3 GB for the largest process and 28.7 GB in use on the machine at most (record 30) |
| `make busy_limit_STAGE` | any stage or check above for release 1.1 (`busy_limit_layout`, `busy_limit_equivalence`, `busy_limit_handoff`, ...), in `build/busy_limit` with the scripts and settings of release 1.0; its hand-off fails unless its LEF equals `views/lnk_port.lef` |
| `make pod64_STAGE` | any stage or check above for release 2.0 (`pod64_synth`, `pod64_layout`, `pod64_equivalence`, `pod64_signoff-clocks`, ...), in `build/pod64` with `pod64/layout.tcl`; `make pod64_layout` takes about 14 minutes from synthesis to GDS and views at 8 threads (record 34) |
| `make released_check`, `make released_inputs` | the final netlists and DEFs of releases 1.0 and 1.1, or their inputs, against `signoff/released.md5` (record 24); `make released_record` writes the file again, with `NEW_RELEASE=1` when a released layout changes; `make released_cases` runs its bad inputs |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode, the Gray and clock reports, the abstract check and a manifest (`make busy_limit_handoff` puts that of release 1.1 in `build/handoff_busy_limit`) |
| `make trial_top` | the block's LEF in a wrapper die, every signal pin routed to the die's edge on M1 to M7 (record 16) |
| `make round_trip_sweep` | release 2.0's round_trip run at each seed of `ROUND_TRIP_SEEDS` (1 to 128 by default), four at once, both ways and one way, with every window and the lowest mean and window of each mode (about 17 minutes, outside CI; record 37) |
| `make bench_1_0_on_busy_limit` | the twelve runs of the release 1.0 bench on the patched RTL |
| `make equivalence` | the routed netlist proved equal to the RTL as a chain of two proofs that must both pass: the synthesized netlist against the RTL, and the routed netlist against that synthesized netlist, register by register, with scan held off (record 10) |
| `make check_cases`, `make abstract_cases`, `make equivalence_cases`, `make flow_gate_cases`, `make pin_map_cases` | the bad inputs of the project's own checks, each of which must fail |
| `make model` | the Murphi models, the pick model of release 2.0's injection queue among them (outside CI; needs the Debian package rumur) |

Flat timing across a hierarchy does not apply: the block is one flat level.
