# The FF model is written in a session that has both corners loaded.
# check: func fast
# fails: minimum period
cat > "$CASE_DIR/model.tcl" <<'TCL'
set corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
foreach corner $corners {
  read_spef -corner $corner $flow_dir/$env(TOP)_$corner.spef
}
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -corner fast -library_name lnk_port_func_fast $env(CASE_DIR)/lnk_port_func_fast.lib
TCL
grep -v '^ *set_driving_cell' constraints/lnk_port_func.sdc > "$CASE_DIR/models.sdc"
STEP=views SDC_FILE="$CASE_DIR/models.sdc" $CHECK_RUN -log "$CASE_DIR/model.log" "$CASE_DIR/model.tcl" > /dev/null 2>&1
