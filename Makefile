include tools/tools.mk

TOP       := lnk_port
BUILD_DIR ?= build
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR  := $(BUILD_DIR)/flow
RUNS_DIR  := runs

RTL_FILES ?= rtl/lnk_pkg.sv $(filter-out rtl/lnk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE  := constraints/$(TOP)_func.sdc
NETLIST   := $(SYNTH_DIR)/$(TOP).v

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VTS          := L R SL
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS       := fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64
MACRO_LEFS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
slow_libs     = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
SYNTH_LIBS   := $(call slow_libs,L R SL)
fast_libs     = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)
SIGNOFF_DIR  := /opt/signoff

export TOP RTL_FILES SDC_FILE NETLIST THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export SYNTH_LIBS SIGNOFF_DIR FLOW_DIR
export SYNTH_OUT = $(SYNTH_DIR)
export SLOW_LIBS = $(SYNTH_LIBS) $(MACRO_LIBS)
export FAST_LIBS = $(call fast_libs,L R SL) $(MACRO_LIBS)

FLOW_SCRIPTS := flow/settings.tcl

.PHONY: all synth floorplan place cts route final gds views layout timing picture clean FORCE
all: timing picture

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/$(TOP).def
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
timing: $(FLOW_DIR)/timing.done
picture: $(RUNS_DIR)/$(TOP)_placed.png

# A stage runs again when the checksum of its inputs changes, not when a date does.
# $(call sums,NAME,FILES) writes build/.../NAME.sum only where its content differs.
define sums
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS)"; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(1) changed"; fi
endef

$(SYNTH_DIR)/synth.sum: FORCE
	$(call sums,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl)

$(NETLIST): $(SYNTH_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -12 $(SYNTH_DIR)/synth.log

# one rule per step: its inputs are its script, the shared settings, the constraints and the step before

define flow_step
$(FLOW_DIR)/$(1).sum: FORCE $(2)
	$$(call sums,$(1),flow/$(1).tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(2) $(3))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	STEP=$(1) INPUT=$(2) $$(PNR_RUN) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call flow_step,floorplan,$(NETLIST)))
$(eval $(call flow_step,scan_swap,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_step,pins,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call flow_step,pdn,$(FLOW_DIR)/pins.odb))
$(eval $(call flow_step,place_global,$(FLOW_DIR)/pdn.odb))
$(eval $(call flow_step,scan_stitch,$(FLOW_DIR)/place_global.odb))
$(eval $(call flow_step,place_detail,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call flow_step,cts,$(FLOW_DIR)/place_detail.odb,flow/clock_report.tcl))
$(eval $(call flow_step,route,$(FLOW_DIR)/cts.odb))

# the latest layout, as sign-off reads it
$(FLOW_DIR)/$(TOP).def: $(FLOW_DIR)/place_detail.odb
	cp $(FLOW_DIR)/place_detail.def $@

$(FLOW_DIR)/timing.sum: FORCE $(FLOW_DIR)/place_detail.odb
	$(call sums,timing,flow/timing.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(FLOW_DIR)/place_detail.odb)

$(FLOW_DIR)/timing.done: $(FLOW_DIR)/timing.sum
	STEP=timing INPUT=$(FLOW_DIR)/place_detail.odb $(PNR_RUN) -log $(FLOW_DIR)/timing.log flow/timing.tcl > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/timing.log; exit 1; }
	@grep -E '^(wns|tns|clock)' $(FLOW_DIR)/timing/summary.rpt || true
	@touch $@

$(FLOW_DIR)/picture.sum: FORCE $(FLOW_DIR)/place_detail.odb
	$(call sums,picture,flow/picture.tcl $(FLOW_DIR)/place_detail.def)

$(RUNS_DIR)/$(TOP)_placed.png: $(FLOW_DIR)/picture.sum
	@mkdir -p $(RUNS_DIR)
	INPUT=$(FLOW_DIR)/place_detail.def IMAGE=$@ $(VIEW_RUN) -log $(FLOW_DIR)/picture.log flow/picture.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:

# PROJECT CHECKS
include tools/checks.mk
include tools/scan_shift.mk
include tools/xcheck.mk

# CONTINUOUS INTEGRATION
# Sign-off groups that need only the sources, then the flow at full size as far as it goes, the early
# sign-off run on the placed layout and the floorplan and scan check.
SIGNOFF       := signoff
SIGNOFF_CFG   := signoff/$(TOP).toml
CI_CHECKS     ?= lock,design,bench

.PHONY: ci ci-function ci-layout
ci: ci-function ci-layout

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only $(CI_CHECKS) --out $(BUILD_DIR)/signoff/ci_function

ci-layout: place
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(FLOW_DIR)/$(TOP).def --out $(BUILD_DIR)/signoff/ci_early
	$(MAKE) check_floorplan

# PROTOCOL MODELS (outside CI)
include model/model.mk
