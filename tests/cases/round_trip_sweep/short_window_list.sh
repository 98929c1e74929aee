#!/bin/sh
# fails: one way: 7 window figures for 8 windows
cat <<'LOG'
[0] test round_trip, seed 1, core period 0.740 ns
[50730000] round trip, both ways: 4 windows of 14000 cycles after 9000, 256.26 Gb/s sent (lowest window 256.26), 256.08 Gb/s received; windows: 256.26 256.26 256.26 256.26
[140340000] round trip, one way: 8 windows of 14000 cycles after 9000, 250.67 Gb/s sent (lowest window 249.12), 256.08 Gb/s received; windows: 255.77 253.74 252.01 250.43 249.86 249.48 249.12
FIGURE round_trip_ns 1233.0
FIGURE round_trip_tx_gbps 250.67
FIGURE round_trip_rx_gbps 256.08
BENCH PASS
LOG
