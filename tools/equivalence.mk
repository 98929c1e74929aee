# EQUIVALENCE CHECK
# The routed netlist is proved in two steps that must both pass: the synthesized netlist against the RTL, and
# the routed netlist against the synthesized one, register by register. A direct job of the routed netlist
# against the RTL gave no answer once the flops were scan flops (runs/10_equivalence.rst).
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so each job runs in the real path
# of a folder below EQ_OUT and reads its inputs from in/.
EQ_OUT      ?= $(BUILD_DIR)/eqcheck
EQ_THREADS  ?= $(THREADS)
EQ_BUDGET   ?= 600
EQ_CLOCKS   := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk
EQ_RESETS   := core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 apb_rst_n
EQ_FINAL    := $(FLOW_DIR)/$(TOP)_final.v
EQ_DB       ?= $(firstword $(wildcard $(addprefix $(FLOW_DIR)/,eco.odb route.odb cts.odb place_detail.odb scan_stitch.odb)) \
                 $(FLOW_DIR)/place_detail.odb)
EQ_NETLIST  ?= $(if $(wildcard $(EQ_FINAL)),$(EQ_FINAL),$(EQ_OUT)/layout.v)
EQ_SYNTH    ?= $(NETLIST)
EQ_STAGES   ?= $(SYNTH_DIR)/stages
EQ_SYNTH_SUM ?= $(FLOW_DIR)/floorplan.sum
EQ_EDIT     ?=
EQ_SUFFIX    = $(if $(EQ_EDIT),_$(basename $(notdir $(EQ_EDIT))))

comma := ,
EQ_LIBERTY   = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))
EQ_CLOCKLIST = $(subst $(eval) ,$(comma) ,$(EQ_CLOCKS))
EQ_RESETLIST = $(subst @, ,$(subst $(eval) ,$(comma) ,$(addsuffix :@0,$(EQ_RESETS))))

# The scan outputs are tied low in the RTL and carry the chains in the netlist, so both sides drop them.
# Filler and tap cells have no function and are left out of the copy.
EQ_STRIP = perl -0777 -pe 's/,\s*scan_out\s*([,)])/$$1/; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(1) \
             | grep -Ev '^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\s*$$'

# $(call eq_job,RUN,TEMPLATE,GOLDEN,CANDIDATE,EDIT,FILTER) fills in the job, copies the reference, the golden netlist
# (if any) and the candidate into RUN/in and runs eqcheck there. The last line it prints is "eqcheck RUN exit N".
define eq_job
	@run=$$(readlink -f $(EQ_OUT))/$(1); \
	rm -rf $$run; mkdir -p $$run/in; \
	cp $(EQ_OUT)/ref.v $(EQ_OUT)/ref.v.boxes $$run/in/; \
	$(if $(3),$(call EQ_STRIP,$(3)) > $$run/in/golden.v;) \
	$(call EQ_STRIP,$(4)) $(if $(6),| $(6)) $(if $(5),| sed -f $(5)) > $$run/in/net.v; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@CLOCKS@|$(EQ_CLOCKLIST)|" -e "s|@RESETS@|$(EQ_RESETLIST)|" \
	    -e "s|@HINTS@|$$(readlink -f $(EQ_STAGES))|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	    $(2) > $$run/job.yaml; \
	echo "eqcheck: $(4)$(if $(5), edited by $(5)) against $(if $(3),$(3),the RTL) in $$run"; \
	start=$$(date +%s); \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict' eqcheck.out | tail -1 | cut -c1-400; \
	echo "wall $$(( $$(date +%s) - start )) s"; \
	echo "eqcheck $(1) exit $$status"; exit $$status
endef

.PHONY: equivalence equivalence_synth equivalence_layout equivalence_cases

$(EQ_OUT)/layout.v: $(EQ_DB)
	@mkdir -p $(EQ_OUT)
	INPUT=$(EQ_DB) OUTPUT=$@ $(PNR_RUN) -log $(EQ_OUT)/layout_netlist.log scripts/write_layout_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(EQ_OUT)/layout_netlist.log; exit 1; }

# gatesyn ref writes a register whose asynchronous reset is tied inactive (the APB request synchronizer) as an
# $adff, and synthesis as a plain flop. The hint ladder's first rung pairs registers of one kind of reset only,
# so it stopped at those two registers, and the proof then rested on eqcheck's search alone, which gave no
# answer at the size of release 2.0 (record 33). scripts/ref_plain.py writes them as $dff, which acts the same.
$(EQ_OUT)/ref.v: $(RTL_FILES) scripts/ref_plain.py
	@mkdir -p $(EQ_OUT)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --findings $(EQ_OUT)/findings.txt \
	  -o $(EQ_OUT)/ref_read.v $(RTL_FILES) > $(EQ_OUT)/ref.log 2>&1 || { tail -20 $(EQ_OUT)/ref.log; exit 1; }
	python3 scripts/ref_plain.py $(EQ_OUT)/ref_read.v $@.new >> $(EQ_OUT)/ref.log 2>&1 || { tail -3 $(EQ_OUT)/ref.log; exit 1; }
	@tail -1 $(EQ_OUT)/ref.log
	cp $(EQ_OUT)/ref_read.v.boxes $@.boxes
	mv $@.new $@

# The netlists are read as they are: the check never runs synthesis or the flow again.
equivalence_synth: $(EQ_OUT)/ref.v
	@test -f $(EQ_SYNTH) || { echo "no synthesized netlist $(EQ_SYNTH)"; exit 1; }
	@test -d $(EQ_STAGES) || { echo "no synthesis stages in $(EQ_STAGES)"; exit 1; }
	$(call eq_job,synth,tools/eqcheck.yaml.in,,$(EQ_SYNTH),)

# The chain holds only for the netlist that the layout was built from, which the floorplan's checksum file names.
equivalence_layout: $(EQ_OUT)/ref.v $(EQ_NETLIST)
	@test -f $(EQ_SYNTH) || { echo "no synthesized netlist $(EQ_SYNTH)"; exit 1; }
	@test -f $(EQ_SYNTH_SUM) || { echo "no $(EQ_SYNTH_SUM) to tell which netlist the layout was built from"; exit 1; }
	@grep -q "^$$(md5sum < $(EQ_SYNTH) | cut -c1-32) " $(EQ_SYNTH_SUM) \
	  || { echo "the layout was not built from $(EQ_SYNTH) (see $(EQ_SYNTH_SUM))"; exit 1; }
	$(call eq_job,layout$(EQ_SUFFIX),tools/eqcheck_layout.yaml.in,$(EQ_SYNTH),$(EQ_NETLIST),$(EQ_EDIT),$(EQ_LAYOUT_FILTER))

# Both steps run even when the first fails. Each step's result is read from its last line, since make itself
# exits 2 for any failed recipe. A difference that either step proves (exit 1) outranks no answer, and a step
# that did not reach eqcheck counts as no answer.
equivalence:
	@mkdir -p $(EQ_OUT); \
	$(MAKE) --no-print-directory equivalence_synth > $(EQ_OUT)/synth.log 2>&1; \
	$(MAKE) --no-print-directory equivalence_layout > $(EQ_OUT)/layout$(EQ_SUFFIX).log 2>&1; \
	tail -4 $(EQ_OUT)/synth.log; tail -4 $(EQ_OUT)/layout$(EQ_SUFFIX).log; \
	synth=$$(sed -n 's/^eqcheck synth exit //p' $(EQ_OUT)/synth.log); \
	layout=$$(sed -n 's/^eqcheck layout.* exit //p' $(EQ_OUT)/layout$(EQ_SUFFIX).log); \
	if [ "$$synth" = 0 ] && [ "$$layout" = 0 ]; then status=0; \
	elif [ "$$synth" = 1 ] || [ "$$layout" = 1 ]; then status=1; \
	else status=2; fi; \
	echo "synthesized netlist against the RTL: exit $${synth:-none}, routed netlist against the synthesized one: exit $${layout:-none}"; \
	echo "eqcheck exit $$status"; exit $$status

# Each case edits the routed netlist copy with a sed script, and the whole chain must end as not equivalent
# (exit 1) with the layout step proving the difference: no answer or a refused input does not count as caught.
equivalence_cases:
	@mkdir -p $(EQ_OUT); status=0; \
	for edit in tests/cases/eqcheck/*.sed; do \
	  name=$$(basename $$edit .sed); \
	  $(MAKE) --no-print-directory equivalence EQ_EDIT=$$edit > $(EQ_OUT)/case_$$name.log 2>&1; \
	  result=$$(sed -n 's/^eqcheck exit //p' $(EQ_OUT)/case_$$name.log); \
	  layout=$$(sed -n 's/^eqcheck layout_.* exit //p' $(EQ_OUT)/layout_$$name.log); \
	  if [ "$$result" = 1 ] && [ "$$layout" = 1 ]; then \
	    echo "$$name: not equivalent, as it must be"; grep -m2 -i 'differ\|not equiv' $(EQ_OUT)/layout_$$name/eqcheck.out; \
	  else echo "$$name: exit $${result:-none} (layout step $${layout:-none}), but must be 1 (see $(EQ_OUT)/case_$$name.log)"; status=1; fi; \
	done; exit $$status
