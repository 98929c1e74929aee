# The SDC sources the sign-off helper again instead of standing alone.
# check: shift fast
# fails: sdc standalone
sed -i '3i source /opt/signoff/sdc.tcl' "$CASE_DIR/lnk_port_shift.sdc"
