# SYNTHESIS, LAYOUT AND PICTURES
THREADS     := 8
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
VIEW_TOOL   := openroad

SYNTH_RUN   = $(SYNTH_TOOL) tools/synth.tcl

# laypnr's repair weighs the area that it adds against the slack that it gains, and can stop short of
# setup with room to spare. Releases 1.0 and 1.1 read this hook from their layout settings.
export REPAIR_HOOK := tools/repair_trade.tcl
PNR_RUN     = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit
VIEW_RUN    = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# versions, for the stamps
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) --version 2>&1 | head -1)
