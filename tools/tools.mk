# SYNTHESIS, LAYOUT AND PICTURES
THREADS     := 8
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
VIEW_TOOL   := openroad

SYNTH_RUN   = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN     = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit
VIEW_RUN    = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# versions, for the stamps
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) --version 2>&1 | head -1)
