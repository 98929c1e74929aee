# RELEASED LAYOUTS OF 1.0 AND 1.1
# signoff/released.md5 holds the md5 of the final netlists and DEFs of both releases and of the committed files
# that build them, as scripts/release_sums.py wrote it. The Makefile is not among those inputs, because the
# derivative's rules live there too. A changed 1.0 or 1.1 recipe shows up in released_check instead, which
# compares the built files and is a step of make signoff.
RELEASE_SUMS      := python3 scripts/release_sums.py
RELEASED_FOLDERS  := --flow-dir $(BUILD_DIR)/flow --synth-dir $(BUILD_DIR)/synth --busy-limit-dir $(BUSY_LIMIT_DIR)
RELEASED_SETTINGS  = --tools "$(TOOL_VERSIONS)" --threads $(THREADS)
RELEASED_CASES    := $(BUILD_DIR)/checks/cases/release_sums
# NEW_RELEASE=1 takes the sums of the released files from the build, for a release whose layout changes.
NEW_RELEASE       ?=

.PHONY: released_check released_inputs released_record released_cases ci-released released_builds

# Both releases build from any RELEASE, each in its own folders.
released_builds:
	$(MAKE) --no-print-directory RELEASE=1.0 final
	$(MAKE) --no-print-directory RELEASE=1.1 final

released_check: released_builds
	$(RELEASE_SUMS) check $(RELEASED_FOLDERS)

# After a change to the inputs that leaves every released file as it is: record checks that first.
released_record: released_builds
	$(RELEASE_SUMS) record $(RELEASED_FOLDERS) $(RELEASED_SETTINGS) $(if $(NEW_RELEASE),--new-release)

released_inputs:
	$(RELEASE_SUMS) inputs $(RELEASED_SETTINGS)

# BAD CASES
# The built files are linked into a folder per case, and each case script replaces one of them or edits the
# copy of the sums file. The untouched set must pass, and every case must fail with its "# fails:" text.
released_cases: released_check
	@status=0; rm -rf $(RELEASED_CASES); \
	for case in clean tests/cases/release_sums/*.sh; do \
	  name=$$(basename $$case .sh); dir=$(RELEASED_CASES)/$$name; \
	  mkdir -p $$dir/flow $$dir/busy_limit/flow; cp signoff/released.md5 $$dir/; \
	  ln -s $(abspath $(BUILD_DIR)/flow/eco.def $(BUILD_DIR)/flow/$(TOP)_final.v) $$dir/flow/; \
	  ln -s $(abspath $(BUSY_LIMIT_DIR)/flow/eco.def $(BUSY_LIMIT_DIR)/flow/$(TOP)_final.v) $$dir/busy_limit/flow/; \
	  if [ $$name = clean ]; then mode=check; expected=; \
	  else mode=$$(sed -n 's/^# mode: //p' $$case); expected=$$(sed -n 's/^# fails: //p' $$case); \
	    CASE_DIR=$$dir sh $$case || { echo "$$name: the edit failed"; status=1; continue; }; fi; \
	  if [ "$$mode" = check ]; then settings=; else settings='$(RELEASED_SETTINGS)'; fi; \
	  if eval $(RELEASE_SUMS) $$mode --sums $$dir/released.md5 --flow-dir $$dir/flow --busy-limit-dir $$dir/busy_limit \
	       --synth-dir $$dir/synth $$settings > $$dir/check.log 2>&1; then \
	    if [ $$name = clean ]; then echo "clean: passes"; else echo "$$name: PASSED, but must fail"; status=1; fi; \
	  elif [ $$name = clean ]; then echo "clean: FAILED, see $$dir/check.log"; status=1; \
	  elif line=$$(grep -E '^(FAIL|differs)|FAIL,' $$dir/check.log | grep -m1 -e "$$expected"); then \
	    echo "$$name: fails as it must: $$line"; \
	  else echo "$$name: failed, but not on '$$expected', see $$dir/check.log"; status=1; fi; \
	done; exit $$status

# CI SKIP
# Inputs equal to the released ones are known to build the released files, so CI may leave out the flows of
# 1.0 and 1.1 and the checks on them: ci-released then says so, and otherwise runs CI_RELEASED_STEPS. A failed
# comparison runs them too. When they run, released_check shows that the changed inputs still build both
# releases unchanged. make signoff always builds both releases and compares them.
CI_RELEASED_STEPS ?= ci-flow +flow_gate +equivalence +ci-early +check_floorplan busy_limit_ci-flow +busy_limit_flow_gate \
                     +busy_limit_equivalence +busy_limit_ci-early +busy_limit_check_floorplan +released_check

ci-released:
	@if $(RELEASE_SUMS) inputs $(RELEASED_SETTINGS); then \
	  echo "ci-released: skipped $(CI_RELEASED_STEPS), because the inputs of 1.0 and 1.1 equal those of signoff/released.md5"; \
	else \
	  echo "ci-released: the inputs of 1.0 and 1.1 differ from the released ones, so their flows run"; \
	  MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD_DIR)/ci_released $(CI_RELEASED_STEPS); \
	fi
