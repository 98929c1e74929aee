include tools/tools.mk

TOP       := lnk_port
BUILD_DIR ?= build
RUNS_DIR  := runs
RELEASE_RTL := rtl/lnk_pkg.sv $(filter-out rtl/lnk_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# RELEASES
# Release 1.0 builds in BUILD_DIR. RELEASE=1.1 and RELEASE=pod64 point the same stages at release 1.1 and at
# the 64-destination derivative: each has its patched copy of the sources and its own folders, and the
# derivative has its own layout settings file.
RELEASE   ?= 1.0
BUSY_LIMIT_DIR  := $(BUILD_DIR)/busy_limit
BUSY_LIMIT_COPY := $(BUSY_LIMIT_DIR)/copy
BUSY_LIMIT_RTL_FILES := $(patsubst rtl/%,$(BUSY_LIMIT_COPY)/rtl/%,$(RELEASE_RTL))
POD64_DIR := $(BUILD_DIR)/pod64
POD64_COPY := $(POD64_DIR)/copy
# Release 2.0 adds the injection queue, a unit of its own, in its RTL patch.
POD64_NEW_RTL := rtl/lnk_inject_queue.sv
POD64_RTL_FILES := $(patsubst rtl/%,$(POD64_COPY)/rtl/%,$(RELEASE_RTL) $(POD64_NEW_RTL))
ifeq ($(RELEASE),pod64)
SYNTH_DIR := $(POD64_DIR)/synth
FLOW_DIR  := $(POD64_DIR)/flow
RTL_FILES := $(POD64_RTL_FILES)
SOURCES_DONE := $(POD64_DIR)/sources.done
LAYOUT_SETTINGS := pod64/layout.tcl
PLACED_IMAGE := $(RUNS_DIR)/pod64_placed.png
ROUTED_IMAGE := $(RUNS_DIR)/pod64_routed.png
CONFIG    := $(TOP)_pod64
SIGNOFF_JOBS ?= 4
# Synthesis built many enable registers from an inverter and an AO32 or AO22 where one cell does.
SYNTH_EXTRA_DONT_USE := AO32x1_* AO22x1_*
CHECK_OUT := $(POD64_DIR)/checks
SCAN_OUT  := $(POD64_DIR)/scan_shift
EQ_OUT    := $(POD64_DIR)/equivalence
XCHECK_OUT := $(POD64_DIR)/xcheck
XCHECK_RTL := $(POD64_RTL_FILES)
XCHECK_DESIGN := $(POD64_DIR)/design_files.json
EQ_LAYOUT_FILTER := python3 scripts/spare_strip.py
HANDOFF_DIR := $(BUILD_DIR)/handoff_pod64
VIEWS_COMMITTED := views/pod64
# The injection queue's SRAMs change the floorplan, so release 2.0 places its macros and pins with its own scripts,
# and its ECO adds a second round of repairs (port buffers, Gray read pointers) to the shared one.
STEP_SCRIPT_floorplan := flow/floorplan_pod64.tcl
STEP_SCRIPT_pins := flow/pins_pod64.tcl
STEP_SCRIPT_eco := flow/eco_pod64.tcl
# Its pins are its own. FIXED_LEF is exported for the pin step of 1.0 and 1.1, so it is cleared here for a
# make of release 2.0 started from theirs.
FIXED_LEF :=
else ifeq ($(RELEASE),1.1)
# Release 1.1 is laid out by the scripts and settings of release 1.0, with its pins from the same committed LEF.
SYNTH_DIR := $(BUSY_LIMIT_DIR)/synth
FLOW_DIR  := $(BUSY_LIMIT_DIR)/flow
RTL_FILES := $(BUSY_LIMIT_RTL_FILES)
SOURCES_DONE := $(BUSY_LIMIT_DIR)/sources.done
LAYOUT_SETTINGS := flow/released_layout.tcl
LAYOUT_HOOKS := $(REPAIR_HOOK)
PLACED_IMAGE := $(BUSY_LIMIT_DIR)/placed.png
ROUTED_IMAGE := $(BUSY_LIMIT_DIR)/routed.png
CONFIG    := $(TOP)_busy_limit
SYNTH_EXTRA_DONT_USE :=
CHECK_OUT := $(BUSY_LIMIT_DIR)/checks
SCAN_OUT  := $(BUSY_LIMIT_DIR)/scan_shift
EQ_OUT    := $(BUSY_LIMIT_DIR)/equivalence
XCHECK_OUT := $(BUSY_LIMIT_DIR)/xcheck
XCHECK_RTL := $(BUSY_LIMIT_RTL_FILES)
HANDOFF_DIR := $(BUILD_DIR)/handoff_busy_limit
VIEWS_COMMITTED :=
FIXED_LEF := views/$(TOP).lef
STEP_SCRIPT_pins := flow/pins_released.tcl
STEP_SCRIPT_eco := flow/eco_busy_limit.tcl
else ifeq ($(RELEASE),1.0)
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR  := $(BUILD_DIR)/flow
RTL_FILES ?= $(RELEASE_RTL)
SOURCES_DONE :=
LAYOUT_SETTINGS := flow/released_layout.tcl
LAYOUT_HOOKS := $(REPAIR_HOOK)
CONFIG    := $(TOP)
SYNTH_EXTRA_DONT_USE :=
XCHECK_OUT := $(BUILD_DIR)/xcheck
XCHECK_RTL :=
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEWS_COMMITTED := views
# The pins stay where the committed LEF has them (flow/pins_released.tcl), so that the LEF of a new layout
# on this outline equals the one that chips were placed against.
FIXED_LEF := views/$(TOP).lef
STEP_SCRIPT_pins := flow/pins_released.tcl
# With the pins held, the shared ECO leaves setup short on the extracted layout, so a second round follows it.
STEP_SCRIPT_eco := flow/eco_setup.tcl
else
$(error RELEASE is 1.0, 1.1 or pod64, not $(RELEASE))
endif
VIEWS_DIR := $(FLOW_DIR)/views
SDC_FILE  := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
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

export TOP RTL_FILES SDC_FILE NETLIST THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LAYOUT_SETTINGS
export SYNTH_LIBS SYNTH_EXTRA_DONT_USE SIGNOFF_DIR FLOW_DIR SHIFT_SDC FIXED_LEF
export SYNTH_OUT = $(SYNTH_DIR)
export SLOW_LIBS = $(SYNTH_LIBS) $(MACRO_LIBS)
export FAST_LIBS = $(call fast_libs,L R SL) $(MACRO_LIBS)

FLOW_SCRIPTS := flow/settings.tcl $(LAYOUT_SETTINGS) $(LAYOUT_HOOKS)

.PHONY: all synth floorplan place cts route eco final gds views layout timing picture picture-routed clean FORCE
all: timing picture

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/$(TOP).def
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.done
views: $(VIEWS_DIR)/views.done
gds: $(FLOW_DIR)/$(TOP).gds
layout: gds final views
timing: $(FLOW_DIR)/timing.done

# A stage runs again when the checksum of its inputs changes, not when a date does.
# $(call sums,NAME,FILES,SETTINGS) writes build/.../NAME.sum only where its content differs. SETTINGS, a line
# of make variables, is left out when empty.
define sums
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS)"; $(if $(3),echo "$(3)";) md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(1) changed"; fi
endef

$(SYNTH_DIR)/synth.sum: FORCE $(SOURCES_DONE)
	$(call sums,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(if $(SYNTH_EXTRA_DONT_USE),SYNTH_EXTRA_DONT_USE=$(SYNTH_EXTRA_DONT_USE)))

$(NETLIST): $(SYNTH_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -12 $(SYNTH_DIR)/synth.log

# one rule per step: its inputs are its script, the shared settings, the constraints and the step before

# A release may run its own script for a step (STEP_SCRIPT_step).
step_script = $(or $(STEP_SCRIPT_$(1)),flow/$(1).tcl)

define flow_step
$(FLOW_DIR)/$(1).sum: FORCE $(2)
	$$(call sums,$(1),$(call step_script,$(1)) $(FLOW_SCRIPTS) $(SDC_FILE) $(2) $(3))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	STEP=$(1) INPUT=$(2) $$(PNR_RUN) -log $(FLOW_DIR)/$(1).log $(call step_script,$(1)) > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call flow_step,floorplan,$(NETLIST)))
$(eval $(call flow_step,scan_swap,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_step,pins,$(FLOW_DIR)/scan_swap.odb,$(FIXED_LEF)))
$(eval $(call flow_step,pdn,$(FLOW_DIR)/pins.odb))
ifeq ($(RELEASE),pod64)
$(eval $(call flow_step,spares,$(FLOW_DIR)/pdn.odb))
$(eval $(call flow_step,place_global,$(FLOW_DIR)/spares.odb))
else
$(eval $(call flow_step,place_global,$(FLOW_DIR)/pdn.odb))
endif
$(eval $(call flow_step,scan_stitch,$(FLOW_DIR)/place_global.odb))
$(eval $(call flow_step,place_detail,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call flow_step,cts,$(FLOW_DIR)/place_detail.odb,flow/clock_report.tcl))
$(eval $(call flow_step,route,$(FLOW_DIR)/cts.odb))

# The timing ECO repairs the routed layout in both modes, and every later stage reads its database.
# A release's own ECO script sources the shared one, which is then one of its inputs.
$(eval $(call flow_step,eco,$(FLOW_DIR)/route.odb,$(SHIFT_SDC) $(if $(STEP_SCRIPT_eco),flow/eco.tcl)))

# the placed layout, for the early sign-off check; the full check reads eco.def and the GDS
$(FLOW_DIR)/$(TOP).def: $(FLOW_DIR)/place_detail.odb
	cp $(FLOW_DIR)/place_detail.def $@

# SIGN-OFF TIMING, NETLIST AND SPEF
# $(call spef_source,FOLDER,DB) writes the checksum of the database that the SPEF in FOLDER was extracted
# from. The project's reports read a folder's SPEF only with the checksum of the database they are given.
define spef_source
md5sum < $(2) | cut -c1-32 > $(1)/spef_source.md5
endef

# The functional session extracts the layout after the ECO and writes the netlist and SPEF, and the shift
# session reads them back.
$(FLOW_DIR)/final.sum: FORCE $(FLOW_DIR)/eco.odb
	$(call sums,final,flow/final.tcl flow/clock_report.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(SHIFT_SDC) $(FLOW_DIR)/eco.odb,writes spef_source.md5)

$(FLOW_DIR)/final.done: $(FLOW_DIR)/final.sum
	STEP=final MODE=func INPUT=$(FLOW_DIR)/eco.odb $(PNR_RUN) -log $(FLOW_DIR)/final_func.log flow/final.tcl > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/final_func.log; exit 1; }
	STEP=final MODE=shift SDC_FILE=$(SHIFT_SDC) INPUT=$(FLOW_DIR)/eco.odb $(PNR_RUN) -log $(FLOW_DIR)/final_shift.log flow/final.tcl > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/final_shift.log; exit 1; }
	$(call spef_source,$(FLOW_DIR),$(FLOW_DIR)/eco.odb)
	@cat $(FLOW_DIR)/final/summary_func.rpt $(FLOW_DIR)/final/summary_shift.rpt
	@touch $@

# HAND-OFF VIEWS
# The LEF abstract and a timing model for each mode at SS and FF, one session each, from copies of the
# constraints without set_driving_cell.
HANDOFF_WORK := $(HANDOFF_DIR)/work
ABSTRACT_OUT ?= $(HANDOFF_WORK)/abstract
MODES        := func shift
CORNERS      := slow fast
VIEW_FILES    = $(TOP).lef $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(TOP)_$(mode)_$(corner).lib))
FLOW_RESULTS := $(FLOW_DIR)/eco.odb $(FLOW_DIR)/$(TOP)_slow.spef $(FLOW_DIR)/$(TOP)_fast.spef

$(FLOW_DIR)/views.sum: FORCE $(FLOW_DIR)/final.done
	$(call sums,views,flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(SHIFT_SDC) $(FLOW_RESULTS))

$(VIEWS_DIR)/views.done: $(FLOW_DIR)/views.sum
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.lef
	for mode in $(MODES); do \
	  grep -v '^ *set_driving_cell' constraints/$(TOP)_$$mode.sdc > $(VIEWS_DIR)/$(TOP)_$${mode}_models.sdc; \
	  for corner in $(CORNERS); do \
	    STEP=views MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) MODE_SDC=constraints/$(TOP)_$$mode.sdc \
	      SDC_FILE=$(VIEWS_DIR)/$(TOP)_$${mode}_models.sdc INPUT=$(FLOW_DIR)/eco.odb \
	      $(PNR_RUN) -log $(VIEWS_DIR)/views_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	      || { tail -30 $(VIEWS_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@touch $@

# views/ holds the committed copies, which sign-off's rebuilt check compares with a new build. Release 1.1
# commits none, since its LEF must equal release 1.0's.
.PHONY: views_commit
views_commit: $(VIEWS_DIR)/views.done
	@test -n "$(VIEWS_COMMITTED)" || { echo "release $(RELEASE) has no committed views"; exit 1; }
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_COMMITTED)/

# Each mode's constraints as the final stage timed them, written out whole, with the port delays' reference
# pins resolved.
$(FLOW_DIR)/handoff_sdc.sum: FORCE $(FLOW_DIR)/final.done
	$(call sums,handoff_sdc,flow/handoff_sdc.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(SHIFT_SDC) $(FLOW_RESULTS))

$(HANDOFF_WORK)/sdc.done: $(FLOW_DIR)/handoff_sdc.sum
	@mkdir -p $(HANDOFF_WORK)
	for mode in $(MODES); do \
	  STEP=handoff_sdc MODE=$$mode SDC_FILE=constraints/$(TOP)_$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR) INPUT=$(FLOW_DIR)/eco.odb \
	    $(PNR_RUN) -log $(HANDOFF_WORK)/sdc_$$mode.log flow/handoff_sdc.tcl > /dev/null 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	@touch $@

# THE ABSTRACT, CHECKED
# For each mode and corner: the SDC reads cleanly on the final netlist and times as the final stage did
# (sdc), flat timing gives every port's slack (flat), and a wrapper around the LEF and the model gives the
# same slacks (wrapper). abstract_cases runs the damaged copies in tests/cases/abstract, each of which must fail.
ABSTRACT_ENV = HANDOFF_DIR=$(HANDOFF_DIR) ABSTRACT_OUT=$(ABSTRACT_OUT) FLOW_HOME=$(FLOW_HOME)

.PHONY: handoff abstract_check abstract_cases
abstract_check: $(VIEWS_DIR)/views.done $(HANDOFF_WORK)/sdc.done
	@mkdir -p $(HANDOFF_DIR) $(ABSTRACT_OUT)
	@cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(HANDOFF_DIR)/
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do for role in sdc flat wrapper; do \
	  log=$(ABSTRACT_OUT)/$${role}_$${mode}_$$corner.log; \
	  ROLE=$$role MODE=$$mode CORNER=$$corner $(ABSTRACT_ENV) $(PNR_RUN) scripts/abstract_check.tcl > $$log 2>&1 || status=1; \
	  grep -E '^  (ok|FAIL)|^    |^largest|^abstract_check' $$log || { echo "$$log: no verdict"; status=1; }; \
	done; done; done; exit $$status

abstract_cases: $(VIEWS_DIR)/views.done $(HANDOFF_WORK)/sdc.done
	$(ABSTRACT_ENV) CHECK_RUN="$(PNR_RUN)" INPUT=$(FLOW_DIR)/eco.odb VIEWS_DIR=$(VIEWS_DIR) \
	  CASE_OUT=$(BUILD_DIR)/checks/cases/abstract scripts/abstract_cases.sh tests/cases/abstract

# HAND-OFF
# The views above, the GDS, the final netlist and SPEF, the Gray and clock reports of the routed layout, and
# a manifest with each file's size and checksum and the commit that made it. The LEF of releases 1.0 and 1.1
# must equal the committed one, since no pin, outline or obstruction moves.
handoff: final views gds abstract_check
	$(if $(FIXED_LEF),cmp $(VIEWS_DIR)/$(TOP).lef $(FIXED_LEF) && echo "the LEF of release $(RELEASE) equals $(FIXED_LEF)")
	$(MAKE) --no-print-directory gray_report GRAY_DB=$(FLOW_DIR)/eco.odb CHECK_OUT=$(HANDOFF_DIR)/reports
	$(MAKE) --no-print-directory clock_report CLOCKED_DB=$(FLOW_DIR)/eco.odb CHECK_OUT=$(HANDOFF_DIR)/reports
	cp $(FLOW_DIR)/$(TOP).gds $(FLOW_DIR)/$(TOP)_final.v $(FLOW_DIR)/$(TOP)_slow.spef $(FLOW_DIR)/$(TOP)_fast.spef $(HANDOFF_DIR)/
	mkdir -p $(HANDOFF_DIR)/reports
	cp $(ABSTRACT_OUT)/abstract_*.rpt $(HANDOFF_DIR)/reports/
	python3 scripts/manifest.py --folder $(HANDOFF_DIR) --flow-dir $(FLOW_DIR) --tools "$(TOOL_VERSIONS)" \
	  --output $(HANDOFF_DIR)/MANIFEST.rst

# PIN MAP
# The pin table of the integration notes, made again from the LEF. It fails when a port of the final netlist
# has no pin, a pin lies off the outline, or the table differs from the notes.
PIN_MAP_CHECKS = --netlist $(FLOW_DIR)/$(TOP)_final.v --check doc/integration.rst

.PHONY: pin_map pin_map_cases
pin_map: $(VIEWS_DIR)/views.done
	python3 scripts/pin_map.py $(VIEWS_DIR)/$(TOP).lef $(PIN_MAP_CHECKS)

pin_map_cases: $(VIEWS_DIR)/views.done
	@status=0; out=$(BUILD_DIR)/checks/cases/pin_map; rm -rf $$out; mkdir -p $$out; \
	for case in tests/cases/pin_map/*.sh; do \
	  name=$$(basename $$case .sh); expected=$$(sed -n 's/^# fails: //p' $$case); \
	  mkdir -p $$out/$$name; cp $(VIEWS_DIR)/$(TOP).lef $$out/$$name/; \
	  CASE_DIR=$$out/$$name sh $$case; \
	  if python3 scripts/pin_map.py $$out/$$name/$(TOP).lef $(PIN_MAP_CHECKS) > $$out/$$name.log 2>&1; then \
	    echo "$$name: PASSED, but must fail"; status=1; \
	  elif line=$$(grep -m1 "FAIL.*$$expected" $$out/$$name.log); then echo "$$name: fails as it must: $$line"; \
	  else echo "$$name: failed, but not on '$$expected'"; status=1; fi; \
	done; exit $$status

# GDS
# KLayout merges the DEF after the ECO with the cells' layouts; the SRAMs have none and stay empty cells.
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/gds.sum: FORCE $(FLOW_DIR)/eco.odb
	$(call sums,gds,flow/gds.py $(FLOW_DIR)/eco.def)

$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/gds.sum
	python3 flow/gds.py --def $(FLOW_DIR)/eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --output $@

$(FLOW_DIR)/timing.sum: FORCE $(FLOW_DIR)/place_detail.odb
	$(call sums,timing,flow/timing.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(FLOW_DIR)/place_detail.odb)

$(FLOW_DIR)/timing.done: $(FLOW_DIR)/timing.sum
	STEP=timing INPUT=$(FLOW_DIR)/place_detail.odb $(PNR_RUN) -log $(FLOW_DIR)/timing.log flow/timing.tcl > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/timing.log; exit 1; }
	@grep -E '^(wns|tns|clock)' $(FLOW_DIR)/timing/summary.rpt || true
	@touch $@

# PICTURES
# The README shows the placed floorplan with its cells coloured by unit, and runs/ keeps a routed picture too.
# Each reads its stage's DEF from FLOW_DIR and builds that stage only when the DEF is missing, so FLOW_DIR can
# name any flow folder, and its checksum lives under BUILD_DIR, never in FLOW_DIR.
PICTURE_DIR  := $(BUILD_DIR)/pictures
PLACED_IMAGE ?= $(RUNS_DIR)/$(TOP)_placed.png
ROUTED_IMAGE ?= $(RUNS_DIR)/$(TOP)_routed.png
stage_def     = $(or $(wildcard $(FLOW_DIR)/$(1).def),$(FLOW_DIR)/$(1).odb)

picture: $(PLACED_IMAGE)
picture-routed: $(ROUTED_IMAGE)

$(PICTURE_DIR)/placed.sum: FORCE $(call stage_def,place_detail)
	$(call sums,placed picture,flow/picture.py $(FLOW_DIR)/place_detail.def)

$(PLACED_IMAGE): $(PICTURE_DIR)/placed.sum
	@mkdir -p $(dir $@)
	python3 flow/picture.py --def $(FLOW_DIR)/place_detail.def $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --output $@

$(PICTURE_DIR)/routed.sum: FORCE $(call stage_def,eco)
	$(call sums,routed picture,flow/picture.tcl $(FLOW_DIR)/eco.def)

$(ROUTED_IMAGE): $(PICTURE_DIR)/routed.sum
	@mkdir -p $(dir $@)
	INPUT=$(FLOW_DIR)/eco.def IMAGE=$@ $(VIEW_RUN) -log $(PICTURE_DIR)/routed.log flow/picture.tcl > /dev/null 2>&1 || { tail -20 $(PICTURE_DIR)/routed.log; exit 1; }

# TRIAL TOP
# The committed LEF abstract alone in a die with a channel on each side, each signal pin wired to a top pin on
# its own edge and routed on M1 to M7. The layout step fails on any router violation or open net.
TRIAL_DIR   := $(BUILD_DIR)/trial_top
TRIAL_LEF   := views/$(TOP).lef
TRIAL_IMAGE ?= $(RUNS_DIR)/$(TOP)_trial_top.png

.PHONY: trial_top
trial_top: $(TRIAL_IMAGE)

$(TRIAL_DIR)/trial_top.sum: FORCE
	$(call sums,trial top,scripts/trial_top.py flow/trial_top.tcl $(TRIAL_LEF))

$(TRIAL_DIR)/trial_top.done: $(TRIAL_DIR)/trial_top.sum
	rm -f $@
	python3 scripts/trial_top.py $(TRIAL_LEF) --output $(TRIAL_DIR)/lnk_trial_top.v
	TRIAL_DIR=$(TRIAL_DIR) BLOCK_LEF=$(TRIAL_LEF) INPUT=$(TRIAL_DIR)/lnk_trial_top.v \
	  $(PNR_RUN) -log $(TRIAL_DIR)/trial_top.log flow/trial_top.tcl > /dev/null 2>&1 || { tail -30 $(TRIAL_DIR)/trial_top.log; exit 1; }
	@cat $(TRIAL_DIR)/summary.rpt
	@touch $@

$(TRIAL_DIR)/picture.sum: FORCE $(TRIAL_DIR)/trial_top.done
	$(call sums,trial top picture,flow/picture.tcl $(TRIAL_DIR)/lnk_trial_top.def)

$(TRIAL_IMAGE): $(TRIAL_DIR)/picture.sum
	CELL_LEFS= MACRO_LEFS=$(TRIAL_LEF) INPUT=$(TRIAL_DIR)/lnk_trial_top.def IMAGE=$@ \
	  $(VIEW_RUN) -log $(TRIAL_DIR)/picture.log flow/picture.tcl > /dev/null 2>&1 || { tail -20 $(TRIAL_DIR)/picture.log; exit 1; }

# RELEASE 1.1
# rtl/ and tb/ stay at release 1.0. The patched copies go to build/busy_limit, and RELEASE=1.1 (make
# busy_limit_STAGE) synthesizes and lays out that copy of the RTL by the stages of release 1.0.
.PHONY: eco_sources
eco_sources: $(BUSY_LIMIT_DIR)/sources.done

$(BUSY_LIMIT_DIR)/sources.sum: FORCE
	$(call sums,patched sources,$(sort $(wildcard rtl/*.sv tb/*.sv)) design.json eco/rtl.patch $(wildcard eco/tb.patch) eco/bench_runs.txt scripts/eco_design.py)

$(BUSY_LIMIT_DIR)/sources.done: $(BUSY_LIMIT_DIR)/sources.sum
	rm -rf $(BUSY_LIMIT_COPY) && mkdir -p $(BUSY_LIMIT_COPY) && cp -r rtl tb $(BUSY_LIMIT_COPY)/
	patch -s -p1 -d $(BUSY_LIMIT_COPY) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -s -p1 -d $(BUSY_LIMIT_COPY) < eco/tb.patch; fi
	python3 scripts/eco_design.py --copies $(BUSY_LIMIT_COPY) --runs eco/bench_runs.txt --out $(BUSY_LIMIT_DIR)/design.json
	@touch $@

busy_limit_%: FORCE
	$(MAKE) --no-print-directory RELEASE=1.1 $*

include tools/bench.mk

# RELEASE 1.0 BENCH ON THE PATCHED RTL
# The bench of release 1.0, unpatched, built against the patched copy of the RTL and run with the twelve runs
# of the block's design file. A run fails on a BENCH FAIL line, or when its last line before the
# simulator's own is not BENCH PASS.
BENCH_1_0_DIR    := $(BUSY_LIMIT_DIR)/bench_1_0
design_field      = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_1_0_TOP     = $(call design_field,d["bench"]["top"])
BENCH_1_0_FILES   = $(call design_field," ".join(d["bench"]["files"]))
BENCH_1_0_PERIOD  = $(call design_field,d["clocks"][0]["period_ns"])

.PHONY: bench_1_0_on_busy_limit
bench_1_0_on_busy_limit: $(BUSY_LIMIT_DIR)/sources.done
	rm -rf $(BENCH_1_0_DIR) && mkdir -p $(BENCH_1_0_DIR)
	$(BENCH_BUILD) --Mdir $(BENCH_1_0_DIR)/obj --top-module $(BENCH_1_0_TOP) -Itb -I$(BUSY_LIMIT_COPY)/rtl \
	  $(sort $(wildcard models/*.v)) $(BUSY_LIMIT_RTL_FILES) $(BENCH_1_0_FILES) > $(BENCH_1_0_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_1_0_DIR)/build.log; exit 1; }
	$(BENCH_COMPILE) -C $(BENCH_1_0_DIR)/obj > $(BENCH_1_0_DIR)/compile.log 2>&1 || { tail -20 $(BENCH_1_0_DIR)/compile.log; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_1_0_DIR)/runs.txt
	@status=0; number=0; \
	while read -r run; do \
	  number=$$((number + 1)); log=$(BENCH_1_0_DIR)/run_$$number.log; \
	  $(BENCH_RUN) $(BENCH_1_0_DIR)/obj/bench $(BENCH_RUN_SEED) $$run +period_ns=$(BENCH_1_0_PERIOD) > $$log 2>&1 < /dev/null; \
	  last=$$(grep -a -v -e '$(BENCH_OWN_LINES)' $$log | tail -n 1); \
	  if grep -a -q "BENCH FAIL" $$log || [ "$$last" != "BENCH PASS" ]; then \
	    echo "FAIL $$run: $$last ($$log)"; status=1; \
	  else echo "pass $$run"; fi; \
	done < $(BENCH_1_0_DIR)/runs.txt; exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:

# PROJECT CHECKS
include tools/checks.mk
include tools/scan_shift.mk
include tools/xcheck.mk
include release.mk

# CONTINUOUS INTEGRATION
# The flow at full size through the final timing, the gate on its logs, the equivalence check, the
# sign-off groups that need only the sources, the early sign-off run on the placed layout and the
# floorplan check. A step after the flow is skipped when the flow fails, so it is not rebuilt for each.
SIGNOFF       := signoff
SIGNOFF_CFG   := signoff/$(CONFIG).toml
CI_CHECKS     ?= lock,design,bench,mutants,coverage
CI_JOBS       ?= $(THREADS)

.PHONY: ci ci-flow ci-function ci-early flow_gate flow_gate_cases busy_limit_ci-bench
# Release 2.0 comes first: its flow through the final stage, its gate, its two-step proof, its floorplan check,
# the early sign-off run on its placed layout, and its sign-off groups with mutants and coverage. The flows of
# 1.0 and 1.1 and their checks follow only when their inputs differ from the released ones (ci-released says
# which); the sign-off groups of 1.0 and the bench of 1.1 always run.
ci:
	@MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD_DIR)/ci pod64_ci-flow +pod64_flow_gate +pod64_equivalence \
	  +pod64_check_floorplan +pod64_ci-early pod64_ci-function ci-released ci-function busy_limit_ci-bench ref_plain_cases round_trip_sweep_cases

ci-flow: final place

ci-function: $(SOURCES_DONE)
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(CI_JOBS) --only $(CI_CHECKS) --out $(BUILD_DIR)/signoff/ci_$(CONFIG)

busy_limit_ci-bench:
	$(MAKE) --no-print-directory RELEASE=1.1 ci-function CI_CHECKS=lock,design,bench

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(CI_JOBS) --early $(FLOW_DIR)/$(TOP).def --out $(BUILD_DIR)/signoff/ci_early_$(CONFIG)

flow_gate:
	python3 scripts/flow_gate.py --flow-dir $(FLOW_DIR) --pending signoff/pending --top $(CONFIG) --config $(SIGNOFF_CFG)

# The clean set passes, and each case script breaks a copy of it in one way that the gate must name. A case
# that writes a pending file into its copy runs the gate with it.
flow_gate_cases:
	@status=0; out=$(BUILD_DIR)/checks/cases/flow_gate; rm -rf $$out; mkdir -p $$out; \
	cp -r tests/cases/flow_gate/clean $$out/clean; \
	python3 scripts/flow_gate.py --flow-dir $$out/clean --pending /dev/null > $$out/clean.log || { echo "clean: FAILED"; status=1; }; \
	for case in tests/cases/flow_gate/*.sh; do \
	  name=$$(basename $$case .sh); expected=$$(sed -n 's/^# fails: //p' $$case); \
	  rm -rf $$out/$$name; cp -r tests/cases/flow_gate/clean $$out/$$name; \
	  CASE_DIR=$$out/$$name sh $$case; pending=/dev/null; \
	  if [ -f $$out/$$name/pending ]; then pending=$$out/$$name/pending; fi; \
	  if python3 scripts/flow_gate.py --flow-dir $$out/$$name --pending $$pending > $$out/$$name.log; then \
	    echo "$$name: PASSED, but must fail"; status=1; \
	  elif line=$$(grep -m1 "^FAIL.*$$expected" $$out/$$name.log); then echo "$$name: fails as it must: $$line"; \
	  else echo "$$name: failed, but not on '$$expected'"; status=1; fi; \
	done; exit $$status

# The reference's rewrite of registers whose reset is tied inactive: the case of each kind gives exactly its two
# such registers as plain ones, and a register in a form that the script does not read stops it.
.PHONY: ref_plain_cases
ref_plain_cases:
	@status=0; out=$(BUILD_DIR)/checks/cases/ref_plain; rm -rf $$out; mkdir -p $$out; \
	if python3 scripts/ref_plain.py tests/cases/ref_plain/kinds.v $$out/kinds.v > $$out/kinds.log \
	  && grep -q '2 of 4 .* _1_ _2_$$' $$out/kinds.log && [ $$(grep -c '^ *\\\$$adff' $$out/kinds.v) = 2 ]; then \
	  echo "kinds: _1_ and _2_ written as plain registers, _3_ and _4_ kept"; \
	else echo "kinds: FAILED (see $$out/kinds.log)"; status=1; fi; \
	if python3 scripts/ref_plain.py tests/cases/ref_plain/bad_pin_order.v $$out/bad.v > $$out/bad.log 2>&1; then \
	  echo "bad_pin_order: PASSED, but must fail"; status=1; \
	else echo "bad_pin_order: fails as it must: $$(cat $$out/bad.log)"; fi; \
	exit $$status

# PROTOCOL MODELS (outside CI)
include model/model.mk

# SIGN-OFF
# Everything is built to GDS first. Then the sign-off command and the project's own checks all run, on the
# routed database and the final netlist, and each prints one line of the summary; any failure fails the target.
include tools/equivalence.mk

SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(CONFIG)
# --record for a run whose figures are to be committed in runs/signoff.csv
SIGNOFF_ARGS ?=
# the sign-off command's default job count doubles its time on this block
SIGNOFF_JOBS ?= 12
ROUTED_DB   := $(FLOW_DIR)/eco.odb
SIGNOFF_STEPS := pin_map signoff-run signoff-floorplan signoff-vt_util signoff-gray signoff-clocks \
                 signoff-scan_shift signoff-xcheck equivalence

# All three releases, each on its own layout, and the checksums of 1.0 and 1.1 against the released ones.
# SIGNOFF_RELEASES picks some while working. The hand-offs run first, so that their manifests name the commit
# before --record rewrites runs/signoff.csv. Release 2.0, the longest, comes next, so that its verdict is in
# while 1.0 and 1.1 run.
SIGNOFF_RELEASES ?= 1.0 1.1 2.0
SIGNOFF_BUILDS := $(if $(filter 1.0,$(SIGNOFF_RELEASES)),synth floorplan place cts route eco final views gds) \
                  $(if $(filter 1.1,$(SIGNOFF_RELEASES)),busy_limit_layout) $(if $(filter 2.0,$(SIGNOFF_RELEASES)),pod64_layout)
SIGNOFF_ALL  := $(if $(filter 1.0,$(SIGNOFF_RELEASES)),handoff) $(if $(filter 1.1,$(SIGNOFF_RELEASES)),busy_limit_handoff) \
                $(if $(filter 2.0,$(SIGNOFF_RELEASES)),pod64_handoff) \
                $(if $(filter 1.0 1.1,$(SIGNOFF_RELEASES)),released_check) \
                $(if $(filter 2.0,$(SIGNOFF_RELEASES)),$(addprefix pod64_,$(SIGNOFF_STEPS))) \
                $(if $(filter 1.0,$(SIGNOFF_RELEASES)),$(SIGNOFF_STEPS)) \
                $(if $(filter 1.1,$(SIGNOFF_RELEASES)),$(addprefix busy_limit_,$(SIGNOFF_STEPS)))

.PHONY: signoff $(filter signoff-%,$(SIGNOFF_STEPS))
signoff: $(SIGNOFF_BUILDS)
	@MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD_DIR)/signoff_steps $(SIGNOFF_ALL)

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

signoff-floorplan:
	$(MAKE) --no-print-directory check_floorplan PLACED_DB=$(ROUTED_DB)

signoff-vt_util:
	$(MAKE) --no-print-directory check_vt_util PLACED_DB=$(ROUTED_DB)

signoff-gray:
	$(MAKE) --no-print-directory gray_report GRAY_DB=$(ROUTED_DB)

signoff-clocks:
	$(MAKE) --no-print-directory clock_report CLOCKED_DB=$(ROUTED_DB)

signoff-scan_shift:
	$(MAKE) --no-print-directory scan_shift SCAN_DB=$(ROUTED_DB)

signoff-xcheck: $(SOURCES_DONE)
	XCHECK_OUT=$(XCHECK_OUT) $(if $(XCHECK_DESIGN),XCHECK_DESIGN=$(XCHECK_DESIGN)) scripts/xcheck/run.sh $(XCHECK_RTL)

# RELEASE 2.0, LNK_PORT_POD64
# The derivative's sources: rtl/ and tb/ with release 1.1's patches and then its own, which sets DESTS = 64.
# Its stages are those above, run with RELEASE=pod64 (make pod64_STAGE does that).
$(POD64_DIR)/sources.sum: FORCE
	$(call sums,derivative sources,$(sort $(wildcard rtl/*.sv tb/*.sv)) design.json eco/rtl.patch eco/tb.patch pod64/rtl.patch pod64/tb.patch pod64/bench_runs.txt scripts/eco_design.py)

$(POD64_DIR)/sources.done: $(POD64_DIR)/sources.sum
	rm -rf $(POD64_COPY) && mkdir -p $(POD64_COPY) && cp -r rtl tb $(POD64_COPY)/
	for patch in eco/rtl.patch eco/tb.patch pod64/rtl.patch pod64/tb.patch; do \
	  patch -s -p1 -d $(POD64_COPY) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = sorted(d["files"] + sys.argv[1:], key=lambda f: (f != "rtl/lnk_pkg.sv", f)); json.dump(d, open("$(POD64_DIR)/design_files.json", "w"), indent=2)' $(POD64_NEW_RTL)
	python3 scripts/eco_design.py --design $(POD64_DIR)/design_files.json --copies $(POD64_COPY) --runs pod64/bench_runs.txt \
	  --keep eco/bench_runs.txt --seconds 110 --out $(POD64_DIR)/design.json
	@touch $@

.PHONY: pod64_sources mutant_proofs_pod64
pod64_sources: $(POD64_DIR)/sources.done

# Mutants 15 and 26 of release 2.0 change no output of the receive core: a proof of about 20 minutes on one
# thread, outside CI (record 29).
mutant_proofs_pod64: $(POD64_DIR)/sources.done
	pod64/proofs/run.sh $(POD64_COPY)/rtl $(POD64_DIR)/mutant_proofs

# ROUND TRIP OVER SEEDS (outside CI)
# The round_trip run of release 2.0 at each seed of ROUND_TRIP_SEEDS, four at once, both ways in ROUND_TRIP_WINDOWS
# windows and one way in eight: about 45 s a run at eight. The table gives every window, and the lowest mean and
# window of each mode.
ROUND_TRIP_DIR   := $(POD64_DIR)/round_trip
ROUND_TRIP_SEEDS ?= 1-256
ROUND_TRIP_WINDOWS ?= 8
POD64_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POD64_DIR)/design.json"))["bench"]["files"]))')

.PHONY: round_trip_sweep round_trip_sweep_cases
round_trip_sweep: $(POD64_DIR)/sources.done
	rm -rf $(ROUND_TRIP_DIR) && mkdir -p $(ROUND_TRIP_DIR)
	$(BENCH_BUILD) --Mdir $(ROUND_TRIP_DIR)/obj --top-module lnk_port_tb -I$(POD64_COPY)/tb -I$(POD64_COPY)/rtl \
	  $(sort $(wildcard models/*.v)) $(POD64_RTL_FILES) $(POD64_BENCH_FILES) > $(ROUND_TRIP_DIR)/build.log 2>&1 \
	  || { tail -20 $(ROUND_TRIP_DIR)/build.log; exit 1; }
	$(BENCH_COMPILE) -C $(ROUND_TRIP_DIR)/obj > $(ROUND_TRIP_DIR)/compile.log 2>&1 || { tail -20 $(ROUND_TRIP_DIR)/compile.log; exit 1; }
	python3 scripts/round_trip_sweep.py $(ROUND_TRIP_DIR)/obj/bench $(ROUND_TRIP_SEEDS) --jobs 4 --windows $(ROUND_TRIP_WINDOWS) \
	  --logs $(ROUND_TRIP_DIR)/logs \
	  > $(ROUND_TRIP_DIR)/table.txt; status=$$?; cat $(ROUND_TRIP_DIR)/table.txt; exit $$status

# Each case stands in for a bench whose log the sweep must refuse, with the message it must give.
round_trip_sweep_cases:
	@status=0; out=$(BUILD_DIR)/checks/cases/round_trip_sweep; rm -rf $$out; mkdir -p $$out; \
	for case in tests/cases/round_trip_sweep/*.sh; do \
	  name=$$(basename $$case .sh); expected=$$(sed -n 's/^# fails: //p' $$case); \
	  if python3 scripts/round_trip_sweep.py $$case 1 --jobs 1 --logs $$out/$$name > $$out/$$name.log 2>&1; then \
	    echo "$$name: PASSED, but must fail"; status=1; \
	  elif line=$$(grep -m1 -F "$$expected" $$out/$$name.log); then echo "$$name: fails as it must: $$line"; \
	  else echo "$$name: failed, but not on '$$expected'"; status=1; fi; \
	done; exit $$status

pod64_%: FORCE
	$(MAKE) --no-print-directory RELEASE=pod64 $*
