# One port of the SDC is misspelt.
# check: func slow
# fails: sdc objects
sed -i 's/\[get_ports {apb_penable}\]/[get_ports {apb_enable}]/' "$CASE_DIR/lnk_port_func.sdc"
grep -q apb_enable "$CASE_DIR/lnk_port_func.sdc"
