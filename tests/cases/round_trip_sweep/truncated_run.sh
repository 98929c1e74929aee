#!/bin/sh
# fails: no BENCH PASS at the end
cat <<'LOG'
[0] test round_trip, seed 1, core period 0.740 ns
[120000] round_trip: chip 34, session 5, rx period 0.9997 ns, lane starts 24.005 24.786 27.027 25.724 ns
[2599000] round trip: bound 1233.0 ns = 23 x 64 ns less the ack age 189.4 ns and the age scan 49.6 ns; own share 25.2 ns, 9-flit packet 8.9 ns, far end 1198.9 ns
[50730000] round trip, both ways: 4 windows of 14000 cycles after 9000, 256.26 Gb/s sent (lowest window 256.26), 256.08 Gb/s received; windows: 256.26 256.26 256.26 256.26
LOG
