# EQUIVALENCE CHECK
# The routed netlist against the RTL, with scan held off. eqcheck refuses paths through a symbolic link and
# inputs in its own folder, so it runs in the real path of EQ_OUT/run and reads its inputs from run/in.
EQ_OUT      ?= $(BUILD_DIR)/eqcheck
EQ_THREADS  ?= $(THREADS)
EQ_BUDGET   ?= 1800
EQ_CLOCKS   := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk
EQ_RESETS   := core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 apb_rst_n
EQ_FINAL    := $(FLOW_DIR)/$(TOP)_final.v
EQ_DB       ?= $(firstword $(wildcard $(addprefix $(FLOW_DIR)/,eco.odb route.odb cts.odb place_detail.odb scan_stitch.odb)) \
                 $(FLOW_DIR)/place_detail.odb)
EQ_NETLIST  ?= $(if $(wildcard $(EQ_FINAL)),$(EQ_FINAL),$(EQ_OUT)/layout.v)
EQ_STAGES   := $(SYNTH_DIR)/stages
EQ_EDIT     ?=

comma := ,
EQ_LIBERTY   = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))
EQ_CLOCKLIST = $(subst $(eval) ,$(comma) ,$(EQ_CLOCKS))
EQ_RESETLIST = $(subst @, ,$(subst $(eval) ,$(comma) ,$(addsuffix :@0,$(EQ_RESETS))))

# The scan outputs are tied low in the RTL and carry the chains in the netlist, so both sides drop them.
# Filler and tap cells have no function and are left out of the copy.
EQ_STRIP = perl -0777 -pe 's/,\s*scan_out\s*([,)])/$$1/; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(1) \
             | grep -Ev '^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\s*$$'

.PHONY: equivalence equivalence_cases

$(EQ_OUT)/layout.v: $(EQ_DB)
	@mkdir -p $(EQ_OUT)
	INPUT=$(EQ_DB) OUTPUT=$@ $(PNR_RUN) -log $(EQ_OUT)/layout_netlist.log scripts/write_layout_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(EQ_OUT)/layout_netlist.log; exit 1; }

$(EQ_OUT)/ref.v: $(RTL_FILES)
	@mkdir -p $(EQ_OUT)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --findings $(EQ_OUT)/findings.txt \
	  -o $@ $(RTL_FILES) > $(EQ_OUT)/ref.log 2>&1 || { tail -20 $(EQ_OUT)/ref.log; exit 1; }

equivalence: $(EQ_OUT)/ref.v $(EQ_NETLIST)
	@test -d $(EQ_STAGES) || { echo "no synthesis stages in $(EQ_STAGES)"; exit 1; }
	@run=$$(readlink -f $(EQ_OUT))/run$(if $(EQ_EDIT),_$(basename $(notdir $(EQ_EDIT)))); \
	rm -rf $$run; mkdir -p $$run/in; \
	cp $(EQ_OUT)/ref.v $(EQ_OUT)/ref.v.boxes $$run/in/; \
	$(call EQ_STRIP,$(EQ_NETLIST)) $(if $(EQ_EDIT),| sed -f $(EQ_EDIT)) > $$run/in/net.v; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@CLOCKS@|$(EQ_CLOCKLIST)|" -e "s|@RESETS@|$(EQ_RESETLIST)|" \
	    -e "s|@HINTS@|$$(readlink -f $(EQ_STAGES))|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	    tools/eqcheck.yaml.in > $$run/job.yaml; \
	echo "eqcheck: $(EQ_NETLIST)$(if $(EQ_EDIT), edited by $(EQ_EDIT)) in $$run"; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	tail -8 eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# Each case edits the netlist copy with a sed script and must end as not equivalent (exit 1): no answer or a
# refused input does not count as caught.
equivalence_cases: $(EQ_OUT)/ref.v $(EQ_NETLIST)
	@status=0; \
	for edit in tests/cases/eqcheck/*.sed; do \
	  name=$$(basename $$edit .sed); \
	  $(MAKE) --no-print-directory equivalence EQ_EDIT=$$edit > $(EQ_OUT)/$$name.log 2>&1; \
	  result=$$(sed -n 's/^eqcheck exit //p' $(EQ_OUT)/$$name.log); \
	  if [ "$$result" = 1 ]; then echo "$$name: not equivalent, as it must be"; grep -m3 -i 'differ\|not equiv' $(EQ_OUT)/$$name.log; \
	  else echo "$$name: exit $${result:-none}, but must be 1 (see $(EQ_OUT)/$$name.log)"; status=1; fi; \
	done; exit $$status
