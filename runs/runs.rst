Runs
====

Each run that decided something has its record beside this table. Slack is
at SS with 5% OCV and the locked uncertainty, in ps; hold is the worst of
both modes and both corners; overflow counts global-route edges short of
tracks; DRC is the router's own count unless the sign-off deck is named.

===== ==================== ==================== ========= ====== ========== ======== ===================== ==============================
run   reached              setup WNS (ps)       TNS (ps)  hold   overflow   DRC      area                  record
===== ==================== ==================== ========= ====== ========== ======== ===================== ==============================
01    placement, 64 dest.  +32.7 (ideal clocks) 0         +28.9  0 (trial)  n/a      128,712 cells, 73.9%  01_first_place_64.rst
02    synthesis only       n/a                  n/a       n/a    n/a        n/a      82,963 cells at 32    02_sizing.rst
03    GDS, 32 dest.        -42.9 (+28.8 with    -6,702    -159.2 0          0        103,221 cells, 69.2%  03_first_route_32.rst
                           corrected SDC)
05    GDS, frozen outline  -4.4                 -4.4      -0.9   0          0        103,008 cells, 66.0%  05_freeze_and_eco.rst
05e   ECO                  +7.8                 0         +5.8   0          0        +7 cells changed      05_freeze_and_eco.rst
06    sign-off (killed)    hold -2.5 (shift FF) n/a       -2.5   n/a        deck 0   66.0%                 06_signoff_first_pass.rst
07    GDS, grid for IR,    +4.7                 0         +5.6   0          0, deck  102,439 cells, 65.9%  07_signoff_eco.rst
      ECO, sign-off                                                         0
08    whole sign-off       +11.6 (sign-off)     0         +10.2  0          deck 0   16,872 um2, 65.9%     08_signoff_whole.rst
09    bench, mutants       n/a                  n/a       n/a    n/a        n/a      28 of 30, 20 of 20    09_mutants.rst
10    equivalence          n/a                  n/a       n/a    n/a        n/a      two-step proof, 40 s  10_equivalence.rst
11    clock trees, routed  +8.7 (rebuild)       0         +3.3   0          0        core_clk skew 38.0    11_clock_skew.rst
12    hand-off views       n/a                  n/a       n/a    n/a        n/a      abstract within 0.6   12_handoff.rst
13    CI end to end        n/a                  n/a       n/a    n/a        n/a      14 min 33 s           13_ci.rst
14    release sign-off,    +7.3 (sign-off)      0         +8.8   0          deck 0   102,809 cells, 66.0%  14_release_signoff.rst
      clean checkout
15    release bars         +7.3 (sign-off)      0         +8.8   n/a        deck 0   SIGNOFF PASS          15_release_bars.rst
16    trial top, routed    n/a                  n/a       n/a    0          0        1,175 pins, 0 opens   16_trial_top.rst
17    bench of 1.1         n/a                  n/a       n/a    n/a        n/a      28 of 30, 20 of 20    17_busy_limit_bench.rst
18    busy-limit ECO,      +5.3                 0         +12.1  n/a        0        +2,227 cells, 354     18_busy_limit_eco.rst
      routed                                                                         flops, none moved
19    sign-off of both,    1.0 +7.3, 1.1 +17.7  0         +8.4   n/a        deck 0   SIGNOFF PASS for      19_busy_limit_signoff.rst
      clean checkout       (sign-off)                                                lnk_port and 1.1
20    CI with the ECO      n/a                  n/a       n/a    n/a        n/a      23 min 55 s           20_ci_busy_limit.rst
21    synthesis, 2.0       n/a                  n/a       n/a    n/a        n/a      112,691 -> 102,335    21_pod64_synthesis.rst
                                                                                     cells at 64
22    GDS, 2.0, frozen     +0.5                 0         +12.2  4,314 (GR) 0        126,147 cells, 66.0%  22_pod64_layout.rst
      outline
23    bench at 64          n/a                  n/a       n/a    n/a        n/a      11 of 12 runs pass    23_pod64_bench.rst
24    sign-off of 2.0      +1.6 (sign-off)      0         +11.1  n/a        deck 0   24 passed, 5 in       24_pod64_signoff.rst
                                                                                     pending
25    CI with 2.0          n/a                  n/a       n/a    n/a        n/a      13 min 14 s           25_ci_pod64.rst
26    bench, 2.0 goals     n/a                  n/a       n/a    n/a        n/a      20 of 20 items; goal  26_pod64_round_trip_goals.rst
                                                                                     tx 114.38 open
27    GDS, 2.0, new        +6.4 (flow)          0         +12.4  865 (GR),  0        126,440 cells, 66.1%  27_pod64_closure.rst
      floorplan                                                  339 edges
28    release run, three   2.0 +11.6, 1.0 +7.3  0         +12.3  n/a        deck 0   2.0 OPEN (goals), 1.0 28_release_run.rst
      releases             (sign-off)                                                PASS
29    bench, mutants       n/a                  n/a       n/a    n/a        n/a      28 of 30, 20 of 20    29_pod64_mutants.rst
30    release run, one     2.0 +11.6, 1.0 +7.3, 0         +8.4   n/a        deck 0   2.0 OPEN (goals), 1.0 30_release_run_one_commit.rst
      commit, three        1.1 +17.7                                                 and 1.1 PASS
      releases             (sign-off)
31    queue size, 2.0      n/a                  n/a       n/a    n/a        n/a      512 flits; 120,397    31_pod64_queue_size_synthesis.rst
      synthesis                                                                      cells, over 108,000 
32    GDS and sign-off,    +22.6 (flow)         0         +11.0  62 tracks, deck 0   150,231 cells, 66.0%  32_pod64_queue_first_pass.rst
      2.0 with the queue                                         60 edges
33    second ECO round,    +23.5 (sign-off)     0         +10.3  n/a        deck 0   SIGNOFF PASS 2.0,     33_pod64_second_eco_signoff.rst
      sign-off of 2.0                                                                150,237 cells
34    GDS, 2.0 with the    +11.1 (flow)         0         +12.0  50 tracks, 0        158,281 cells, 67.1%  34_seven_mends.rst
      seven RTL mends                                            50 edges
35    CI groups of 2.0,    n/a                  n/a       n/a    n/a        n/a      one way 249.00 to     35_ci_groups_round_trip.rst
      1.1 layout, round                                                              252.52 Gb/s at the
      trip                                                                           bound
36    GDS 1.0 and 1.1,     2.0 +15.8, 1.0 +7.2, 0         +11.5  n/a        deck 0   2.0 FAIL (4 checks    36_release_layouts_signoff.rst
      sign-off of 2.0      1.1 +16.9 (sign-off                                       timed out) and OPEN
                           slack)                                                    (goals)
37    GDS of all three     2.0 +9.4, 1.0 +10.0, 0         +12.1  51 tracks, 0        2.0 FAIL (mutants on  37_deskew_release_mends.rst
      with the deskew and  1.1 +8.5 (flow)                       50 edges            the earlier bench);
      release mends,                                                                 27 of 30 with the
      round-trip sweep                                                               final bench
38    GDS of all three     1.0 +20.7 sign-off,  -493      +9.8   33 edges   0        1.0 SIGNOFF PASS,     38_deskew_both_groupings.rst
      with both deskew     1.1 +6.9, 2.0 -31.2  (2.0)            (2.0)               132,075 cells, 71.9%;
      groupings, round-    (flow)                                                    2.0 180,447, 71.1%
      trip over 256 seeds
===== ==================== ==================== ========= ====== ========== ======== ===================== ==============================
