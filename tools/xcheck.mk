XCHECK_OUT   ?= build/xcheck
XCHECK_FILES ?= $(XCHECK_OUT)/files.f
XCHECK_TOP   ?= lnk_port_xcheck_tb
XCHECK_SEED  ?= 1

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_OUT)
	poppy sim -f $(XCHECK_FILES) --top $(XCHECK_TOP) --seed $(XCHECK_SEED) --timescale 1ns/1ps --threads 2 > $(XCHECK_OUT)/sim.log 2>&1
