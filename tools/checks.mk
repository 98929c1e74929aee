# PROJECT CHECKS
# The targets that sign-off does not measure, each in a layout tool session of its own. The gray and clock
# reports run themselves once for each corner. GRAY_DB moves to the clock tree's database once the flow
# builds one, and clock_report fails on any database without a tree. On a routed database both read the
# final stage's SPEF from SPEF_DIR, by default the database's own folder, and fail unless spef_source.md5
# there holds the checksum of the database they are given. They write one report a corner to
# CHECK_OUT (gray_report_ss.rpt, gray_report_ff.rpt, clock_report_ss.rpt, clock_report_ff.rpt). check_cases
# runs every bad input under tests/cases and passes only when each of them fails.
CHECK_RUN    = $(PNR_TOOL) -threads 4 -no_init -no_splash -exit
PLACED_DB   ?= $(FLOW_DIR)/place_detail.odb
CLOCKED_DB  ?= $(FLOW_DIR)/cts.odb
GRAY_DB     ?= $(PLACED_DB)
CHECK_OUT   ?= $(BUILD_DIR)/checks
SPEF_DIR    ?=
CHECK_ENV    = FLOW_HOME=$(FLOW_HOME) SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FILE=$(SDC_FILE) SPEF_DIR=$(SPEF_DIR)

.PHONY: check_floorplan check_vt_util gray_report clock_report check_cases

check_floorplan: $(PLACED_DB)
	INPUT=$(PLACED_DB) $(CHECK_RUN) scripts/check_floorplan.tcl

check_vt_util: $(PLACED_DB)
	INPUT=$(PLACED_DB) $(CHECK_RUN) scripts/check_vt_util.tcl

gray_report: $(GRAY_DB)
	$(CHECK_ENV) REPORT_DIR=$(CHECK_OUT) INPUT=$(GRAY_DB) $(CHECK_RUN) scripts/gray_report.tcl

clock_report: $(CLOCKED_DB)
	$(CHECK_ENV) REPORT_DIR=$(CHECK_OUT) INPUT=$(CLOCKED_DB) $(CHECK_RUN) scripts/clock_report.tcl

check_cases: $(PLACED_DB)
	@for check in check_floorplan check_vt_util gray_report clock_report; do \
	  echo "$$check:"; \
	  $(CHECK_ENV) CHECK_RUN="$(CHECK_RUN)" INPUT=$(PLACED_DB) CASE_OUT=$(CHECK_OUT)/cases \
	    scripts/run_cases.sh tests/cases/$$check $(CHECK_RUN) scripts/$$check.tcl || exit 1; \
	done
