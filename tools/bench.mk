# BENCH SIMULATION
# The options of the sign-off command's bench check, for bench runs that the project makes itself.
BENCH_SIM      := verilator
BENCH_THREADS  := 4
BENCH_BUILD     = $(BENCH_SIM) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
                  --prefix Vbench -o bench --x-initial unique --x-assign unique --output-groups 4 \
                  --output-split-cfuncs 1000
BENCH_COMPILE   = $(MAKE) -s -f Vbench.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
BENCH_RUN       = prlimit --fsize=50000000 --core=0 --stack=1000000000
BENCH_RUN_SEED  = +verilator+seed+1

# the simulator's own lines after the bench's last one
BENCH_OWN_LINES = ^-[[:space:]]
