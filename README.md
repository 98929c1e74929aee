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

**Ten RTL mends** changed all three releases: the seven of record 34 (the deskew search at small AM_INTERVAL, the dedup range check of a second packet, the start of an offer drawn just after a failure, heads of length 10 to 15, the deadline of a failed destination, ACKs that release dropped under 2-flit traffic, and the ACK by age near 0xFFFF), the release mend of record 37 (release applies a destination's held ACK before a control flit of that destination that arrived after it), and the deskew mend of record 38: where the marker arrivals allow two groupings of the lanes, the deskew keeps both, every flit is checked under both and goes on as it passes, and two flits in a row that pass under one grouping only settle it (32-word lane FIFOs, 4,813 more flops in every release; it replaces the check of record 37, which waited for two failed flits in a row and never got them between idle flits of constant content). Each has a bench test that fails on the RTL before its mend and passes after it, at the same seed in every release. All three releases are laid out again with them (record 38), releases 1.0 and 1.1 on their frozen outline with their pins where the committed LEF has them, and release 2.0 on its own frozen outline. The deskew mend adds about 13,000 synthesized cells to each release, and utilization leaves its band of 63 to 69% on all three outlines (71.9%, 72.4% and 71.1%; `signoff/pending`).

**Release 1.0** was signed off at commit 7eb974a (records 14 and 15) and again on the clean checkout of 75953db (record 30). Its layout with the ten mends closes in the flow at +12.7 ps setup and +12.2 ps hold, with a margin of 20 ps for the repair after the clock tree, and its LEF equals `views/lnk_port.lef`. **The whole sign-off command gives SIGNOFF PASS** on a clone of 8affd70 with this layout, which this tree builds byte for byte (`signoff/released.md5`; 29 checks passed in 1 h 56 min at `-j 12`; setup +20.7 ps, hold +9.8 ps, mutants 28 of 30 and 20 of 20, lines 98.85% and branches 97.88%; record 38). Every project check passes but the utilization band of the floorplan and Vt checks (71.9%, `signoff/pending`); the abstract check now passes.

**Known fault of release 1.0**: a write of RETRY_LIMIT that lands between the table entry's give-up decision and the resend unit's can split them and wedge a destination, with `fab_in_ready` held low (design review E2). The bench run `+test=limit_write` shows it on the 1.0 RTL (record 17); release 1.1 fixes it. The integration notes give the workaround for 1.0.

**Release 1.1** was signed off as an ECO on release 1.0's layout at commit bb5dc04 (records 17 to 19) and again at 75953db (record 30). It is laid out from its patched RTL by release 1.0's flow (record 35), now with the ten mends: +6.9 ps setup and +12.7 ps hold in the flow, its LEF equal to release 1.0's (record 38). **The whole sign-off command gives SIGNOFF PASS** on a clone of c479c1a with this layout, which this tree builds byte for byte (29 checks passed in 1 h 44 min at `-j 12`; setup +9.3 ps, hold +10.1 ps, mutants 28 of 30 and 20 of 20, lines 99.38% and branches 98.23%; record 38). Every project check passes but the utilization band (72.4%) and the abstract check, 7.4 ps off at `phy_tx_valid` (`signoff/pending`).

**Release 2.0** (lnk_port_pod64), the function of release 1.1 at DESTS = 64 so that the port reaches every chip of a 64-chip pod, with an injection queue of its own, on a new outline with spare cells for metal-only changes (`pod64/`, records 21 to 38). Packets wait in a pool of 512 flits in 4 macros of their own (fakeram_256x128, beyond the requirements' list of 33; 37 in all), and the egress sends the next packet of any destination whose window has room for it, so that a destination waiting for acks holds only its own packets; order per destination is kept, across destinations it is free (interface, Injection in release 2.0). The outline was frozen with the RTL at 4914a11 (die 262.602 x 366.930 um, 96,357 um2; record 32); the freeze was lifted for the ten mends alone, and the layout was made again from synthesis on that outline (record 38), with the second ECO round of record 33 (port buffers, LVT Gray read flops) still a stage of its flow. With the deskew mend its 140,415 synthesized cells **miss setup**: the flow's final stage reads -31.2 ps in the functional mode at SS (TNS -493 ps) at the dedup range check, after four attempts, of which a 20 ps margin for the repair after the clock tree is kept (record 38, `signoff/pending`); hold is met (+12.1 ps). Release 2.0 is **not signed off** at this commit: the whole sign-off command has not run on this layout, and could not pass with the setup miss and the open round-trip goal. With `--only` on this layout, lock, design, bench, coverage (lines 99.04%, branches 98.40%) and mutants (28 of 30 and 20 of 20) pass, `--early` passes on its placed DEF, and the slack and electrical checks alone give setup -25.4 ps at func SS (23 of 79,222 endpoints, -193.7 ps in all; that run read the pending list from before the setup row, so it printed FAIL), hold +10.1 ps, electrical passing. Every project check passes but the flow gate's setup (its pending row) and the utilization band (71.1%); the Gray report reads 476.4 ps at SS, and the abstract is within 2 ps. The round-trip goal is missed: with the far chips at the derived bound of 1,233 ns, over seeds 1 to 256 of the round_trip run with eight windows each way, the port sends a lowest mean of 238.85 Gb/s and a lowest window of 202.31 when the far chips send only their acks, and 253.55 and 234.56 with traffic both ways, where 36 of 2,048 windows fall below 256. The listed floors lie below these with room, rest on these runs and are not proved: 220 Gb/s a window and 250 for the mean both ways, 190 and 230 one way (record 38, `signoff/pending`; the integration notes give the table). Open aims, none of them a sign-off item: placed timing reads -249.5 ps against its aim of about 5% (37 ps), at the deskew's verdict; global routing leaves 33 edges over the adjusted capacity before detailed routing; the synthesized count of 140,415 cells is over the budget of 108,000 (remedy planned in record 31, not applied); with two banks the queue loses up to 0.9% of the PHY rate when the fabric offers a little less than the PHY takes (record 31); the bench's runs take longer than the aim of 40 s; the timeout to the first resent flit is at its limit of 12 cycles; a mutant of the egress mask in `lnk_tx_arb` is not caught by the bench (survivor 27 rests on a proof of record 29); and the review of the mends left case M4 open (design review).

## Targets and results

Each figure names its record in `runs/` (`runs/runs.rst`). Figures that rest on the SRAMs' typical-only
timing view or on the stated macro power are estimates and are marked so.

| target (specification) | limit | release 1.0 | record | release 1.1 | record | release 2.0 | record |
|---|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +20.7 ps (sign-off); +12.7 ps functional and +115.8 ps shift in the flow | 38 | +9.3 ps (sign-off); +6.9 ps functional and +155.1 ps shift in the flow | 38 | **-31.2 ps functional** (missed, `signoff/pending`) and +180.5 ps shift in the flow; -25.4 ps functional (sign-off slack check alone) | 38 |
| hold at SS, TT and FF, both modes | slack >= 0 | +9.8 ps (sign-off); +12.2 ps worst in the flow | 38 | +10.1 ps (sign-off); +12.7 ps worst in the flow | 38 | +12.1 ps worst in the flow; +10.1 ps (sign-off slack check alone) | 38 |
| port budgets (lanes 350 ps, PHY 300 ps, fabric 370 ps, APB 5 ns), port registers within 30 ps of the mean | as locked | sdc, constrained, exceptions and clocks pass (sign-off) | 38 | sdc, constrained, exceptions and clocks pass (sign-off) | 38 | the flow gate passes every endpoint constrained; `--early` sdc, constrained and exceptions pass on the placed DEF | 38 |
| Gray pointer buses, every bit from the source clock edge to its first synchronizer | under 500 ps | 493.2 ps worst (SS, lane 1 read), 270.5 ps (FF) | 38 | 467.8 ps worst (SS, lane 0 read), 256.9 ps (FF) | 38 | 476.4 ps worst (SS, lane 3 read), 279.2 ps (FF); the read launch flops in LVT | 38 |
| Gray pointer arrival spread within each bus | under 120 ps | 88.8 ps worst (SS, lane 1 write), 37.6 ps (FF) | 38 | 69.2 ps worst (SS, lane 3 read), 32.6 ps (FF) | 38 | 80.5 ps worst (SS, lane 0 write), 34.9 ps (FF) | 38 |
| clock skew, every domain, register and SRAM pins | 60 ps | core_clk 51.6 ps (SS), 45.3 ps (FF); lane and APB clocks at most 19.8 ps | 38 | core_clk 42.8 ps (SS), 33.5 ps (FF); lane and APB clocks at most 19.4 ps | 38 | core_clk 48.8 ps (SS), 35.2 ps (FF); lane and APB clocks at most 16.5 ps | 38 |
| insertion delay, every domain | 380 ps | core_clk 336.5 ps (SS); others at most 189.6 ps | 38 | core_clk 326.3 ps (SS); others at most 150.7 ps | 38 | core_clk 371.4 ps (SS); others at most 158.1 ps | 38 |
| timeout to first resent flit at the PHY port | at most 12 cycles | 11 cycles | 36 (bench) | 11 cycles | 36 (bench) | 12 cycles | 36 (bench) |
| throughput, each way | 256 Gb/s | tx 256.26 Gb/s, rx 256.08 Gb/s; 256.26 with 2-flit packets alone and with 2 to 9 | 34, 36 (bench) | the same | 34 (bench) | tx 256.26, rx 256.08 Gb/s with all 64 active, and with 2-flit packets alone; at the derived round-trip bound (1,233 ns), over seeds 1 to 256 of the round_trip run with eight windows each way, both ways a lowest mean of 253.55 and a lowest window of 234.56 Gb/s, one way 238.85 and 202.31; listed floors 250 and 220 both ways, 230 and 190 one way, not proved (missed, `signoff/pending`) | 35, 38 (bench) |
| utilization (cells, taps and macros over the core) | 66% | **71.9%** (band 63 to 69%, missed, `signoff/pending`) | 38 | **72.4%** (missed) | 38 | **71.1%** (missed) | 38 |
| outline, aspect and long edges | at most 76,700 um2; 1.4, west and east | die 234.36 x 327.24 um = 76,692 um2 (aspect 1.396), core 232.20 x 325.08 um; LEF unchanged since record 14 | 14, 38 | unchanged, LEF equal to release 1.0's | 38 | own outline, frozen with the RTL: die 262.602 x 366.930 um = 96,357 um2 (aspect 1.397), core 260.442 x 364.770 um | 32 |
| SLVT share of instances | at most 28% | 9.5% of 132,075 cells | 38 | 11.0% of 131,029 cells | 38 | 6.6% of 180,447 cells | 38 |
| static IR drop per rail | 2% | 1.40% VDD, 1.28% VSS (sign-off) | 38 | 1.40% VDD, 1.11% VSS (sign-off) | 38 | not run on this layout (sign-off) | 38 |
| power | reported | 312.1 mW (sign-off, estimate: the SRAMs' stated power) | 38 | 313.0 mW (sign-off, estimate: the SRAMs' stated power) | 38 | not run on this layout (sign-off) | 38 |
| DRC and LVS | clean | DRC deck and LVS pass (sign-off); router 0 violations | 38 | DRC deck and LVS pass (sign-off); router 0 violations | 38 | router 0 violations; sign-off deck not run on this layout | 38 |
| placed instances | about 80,000 | 106,138 synthesized at DESTS = 32, 132,075 after routing | 38 | 105,238 synthesized, 131,029 after routing | 38 | 140,415 synthesized (budget of the queue's change 108,000, over; remedy planned), 180,447 after routing, spares included | 38 |
| equivalence of the routed netlist with the RTL | proved | proved as a chain of two proofs (synthesized against RTL, routed against synthesized), scan held off; equiv passes (sign-off) | 38 | the same, against the patched RTL | 38 | the same chain | 38 |
| bench mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 20 of 20; lines 98.85%, branches 97.88% (sign-off) | 38 | 28 of 30, 20 of 20; lines 99.38%, branches 98.23% (sign-off) | 38 | 28 of 30, 20 of 20; lines 99.04%, branches 98.40% (`--only`) | 38 |
| timing abstract against flat routed timing | within 2 ps | within 2 ps | 38 | 7.4 ps at `phy_tx_valid` (setup, shift slow), 4.1 ps (setup, func fast) and 3.9 ps (hold, func slow), the other 2,255 within 2 ps (missed, `signoff/pending`) | 38 | within 2 ps | 38 |
| CI (`make ci`) on a fresh clone | about 30 minutes | 57 min 53 s: 10 steps pass and release 2.0's floorplan check is open on utilization (`signoff/pending`), on a fresh clone of eeaaba2 with an empty HOME, beside the sign-off runs of releases 1.1 and 2.0; its release 2.0 flow gave the routed DEF and final netlist of record 38 byte for byte | 38 |  |  |  |  |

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
| `make ci` | the test command of CI: release 2.0's flow through routing, ECO and final timing, the gate on its reports, its two-step proof, its floorplan and scan check, `signoff run --early` on its placed DEF and `signoff run --only lock,design,bench,mutants,coverage`; then, only when their inputs differ from `signoff/released.md5` (it says which), the flows of releases 1.0 and 1.1, each with its gate, two-step proof, early sign-off run and floorplan check, and the checksum comparison (about 36 minutes more at 4 threads beside other work: the flows from synthesis 12 min 34 s for 1.0 and 7 min 5 s for 1.1, the early runs 7 min 21 s and 7 min 39 s, the proofs 42 s and 33 s); and always `signoff run --only lock,design,bench,mutants,coverage` for 1.0, `signoff run --only lock,design,bench` for 1.1 and the bad inputs of the reference rewrite and of the round-trip sweep (`make ref_plain_cases`, `make round_trip_sweep_cases`). On a fresh clone of eeaaba2 with an empty HOME, beside the sign-off runs of releases 1.1 and 2.0, 10 of its 11 steps passed and release 2.0's floorplan check stood open on utilization, in 57 min 53 s, over the aim of about 30: release 2.0's flow 17 min 41 s, its early run 13 min 45 s (most of it single-threaded timing audits), its sign-off groups 15 min 32 s, release 1.0's groups 7 min 51 s, and the flows of 1.0 and 1.1 skipped (record 38) |
| `make layout` | synthesis to GDS, with the final netlist, SPEF and timing views (about 11 minutes at 8 threads, record 36) |
| `make signoff` | all three releases, each on its own layout to GDS, then the hand-offs, the whole sign-off command on each configuration (`-j 12` for 1.0 and 1.1, `-j 4` for 2.0; `SIGNOFF_JOBS`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), every project check on each layout and the comparison of the 1.0 and 1.1 netlists and DEFs with `signoff/released.md5`; `SIGNOFF_RELEASES` picks some while working. On a clean checkout of 75953db all 31 steps passed in 4 hours 16 minutes: builds 26 minutes, hand-offs 10, the sign-off command 104 minutes on release 2.0 at 4 jobs, 60 on release 1.0 and 52 on release 1.1 at 12, with 18.3 GB for the largest process and 28.7 GB in use on the machine at most (record 30). On the layouts of record 38 the sign-off command gives SIGNOFF PASS for releases 1.0 (1 h 56 min) and 1.1 (1 h 44 min) at 12 jobs; the target as a whole does not pass, since release 2.0 misses setup and the floorplan and Vt checks of every release miss the utilization band (their rows in `signoff/pending` mark those steps open), and release 1.1's hand-off fails its abstract check |
| `make busy_limit_STAGE` | any stage or check above for release 1.1 (`busy_limit_layout`, `busy_limit_equivalence`, `busy_limit_handoff`, ...), in `build/busy_limit` with the scripts and settings of release 1.0; its hand-off fails unless its LEF equals `views/lnk_port.lef` |
| `make pod64_STAGE` | any stage or check above for release 2.0 (`pod64_synth`, `pod64_layout`, `pod64_equivalence`, `pod64_signoff-clocks`, ...), in `build/pod64` with `pod64/layout.tcl`; `make pod64_layout` takes about 14 minutes from synthesis to GDS and views at 8 threads (record 34) |
| `make released_check`, `make released_inputs` | the final netlists and DEFs of releases 1.0 and 1.1, or their inputs, against `signoff/released.md5` (record 24); `make released_record` writes the file again, with `NEW_RELEASE=1` when a released layout changes; `make released_cases` runs its bad inputs |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode, the Gray and clock reports, the abstract check and a manifest (`make busy_limit_handoff` puts that of release 1.1 in `build/handoff_busy_limit`) |
| `make trial_top` | the block's LEF in a wrapper die, every signal pin routed to the die's edge on M1 to M7 (record 16) |
| `make round_trip_sweep` | release 2.0's round_trip run at each seed of `ROUND_TRIP_SEEDS` (1 to 256 by default), four at once, both ways in `ROUND_TRIP_WINDOWS` windows (8 by default; the bench's own run takes 4) and one way in eight, with every window, the lowest mean and window of each mode and the five lowest windows (65.5 s a run on average, about 70 minutes, outside CI; record 38) |
| `make bench_1_0_on_busy_limit` | the twelve runs of the release 1.0 bench on the patched RTL |
| `make equivalence` | the routed netlist proved equal to the RTL as a chain of two proofs that must both pass: the synthesized netlist against the RTL, and the routed netlist against that synthesized netlist, register by register, with scan held off (record 10) |
| `make check_cases`, `make abstract_cases`, `make equivalence_cases`, `make flow_gate_cases`, `make pin_map_cases` | the bad inputs of the project's own checks, each of which must fail |
| `make model` | the Murphi models, the pick model of release 2.0's injection queue among them (outside CI; needs the Debian package rumur) |

Flat timing across a hierarchy does not apply: the block is one flat level.
