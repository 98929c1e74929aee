# lnk_port

lnk_port is one fabric link port of a multi-chip accelerator die: a flat block on ASAP7 at a core clock of
1.35 GHz (740 ps) with 33 SRAM macros. It sends the fabric's packets over a 256-bit PHY port to any of the
chips it tracks, keeps every flit in a per-destination retransmit window until the far end acknowledges it,
and resends go-back-N on timeout over the alternate path. On the receive side it locks four 64-bit lanes on
their alignment markers, deskews them, checks CRC-32, drops duplicates against a per-source bitmap and
delivers good packets to the fabric. The sizing parameter DESTS is set to 32 destinations.

<img src="runs/lnk_port_routed.png" width="300" alt="routed layout">

The design is **not signed off** yet. The whole sign-off run on the final layout (run 08) passed 28 checks
and failed only on a pending row that the run itself made obsolete; that row is removed and
`runs/signoff.csv` is committed, but the run has not been repeated, so SIGNOFF PASS is not recorded. The
equivalence check of the routed netlist by the project's own step gives no answer. Open items stand in
`signoff/pending`.

## Targets and results

Runs are numbered as in `runs/runs.rst`; "bench" is the testbench's workload and timeout runs in the
sign-off command. The RTL and the outline are frozen: later RTL changes need a reason from a report, a
review or a failing test.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +4.7 ps (func), +195.1 ps (shift); sign-off slack 45 of 45 items pass | 07 |
| hold at SS and FF, both modes | slack >= 0 | +5.6 ps worst (shift, FF) | 07 |
| uncertainty, port budgets (lanes 350 ps, PHY 300 ps, fabric 370 ps, APB 5 ns) | as locked | sign-off sdc, constrained and exceptions pass (early run on the placed layout) | 07 early |
| Gray pointer buses, every bit source to first synchronizer | under 500 ps | 180.7 ps worst (SS), 82.1 ps (FF) | 07 |
| Gray pointer arrival spread within each bus | under 120 ps | 55.7 ps worst (SS), 24.4 ps (FF) | 07 |
| clock skew, every domain | 60 ps | core_clk 58.9 ps (SS), 39.9 ps (FF); lane and APB clocks at most 19.9 ps | 07 |
| insertion delay, every domain | 380 ps | core_clk 325.1 ps (SS); others at most 150.5 ps | 07 |
| timeout to first resent flit at the PHY port | at most 12 cycles | 11 cycles | bench |
| throughput, each way | 256 Gb/s | tx 256.26 Gb/s, rx 256.08 Gb/s | bench |
| utilization (cells, taps and macros over the core) | 66% | 65.9% | 07 |
| outline aspect, long edges | 1.4, west and east | die 234.36 x 327.24 um (1.396), core 232.20 x 325.08 um (1.400) | 07 |
| SLVT share of instances | at most 28% | 3.0% | 07 |
| static IR drop per rail | 2% | VDD 1.92%, VSS 1.82% (power with SRAMs as the requirements count them: an estimate) | 07 |
| DRC and LVS | clean | pass (the flow's KLayout deck; LVS by tracing, SRAMs as black boxes) | 07 |
| placed instances | about 80,000 | 93,157 placed standard cells at DESTS = 32 (128,712 at 64); 102,439 after routing | 05 |
| equivalence of the routed netlist with the RTL | proved | open: no answer after 1,337 s (see `signoff/pending`) | 05 |
| bench mutants, coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 16 of 20; lines 98.95%, branches 98.25% | 04 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind `lnk_sram_*`, `lnk_icg`, `lnk_sync`, `lnk_reset_sync` |
| `models/` | behavioural models of the four SRAM macros and of the clock-gate cell, for simulation |
| `tb/` | the self-checking top-level testbench with its far-end pod model (eleven runs, listed in `design.json`) |
| `model/` | two Murphi models of the protocol and of the destination-table pipeline, and a Python reference model |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | one Tcl script per layout stage, from floorplan to ECO, views and GDS |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, a record of each run that decided something, and the layout pictures |
| `tests/cases/` | bad inputs that each of the project's checks is seen to fail on |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
the tools named in `tools/README.rst`, Verilator, KLayout and OpenROAD, and the ASAP7 platform under
`$FLOW_HOME`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: the flow at full size through routing, ECO and final timing, the gate on the flow's reports, the equivalence check, `signoff run --only lock,design,bench,mutants,coverage`, `signoff run --early` on the placed DEF, and the floorplan and scan check |
| `make layout` | synthesis to GDS, with the final netlist, SPEF and timing views |
| `make signoff` | everything to GDS, then the whole sign-off command and every project check |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

Flat timing across a hierarchy does not apply: the block is one flat level. The README of `tools/` says which
tool runs each step.
