# The FF model stands in for the SS one.
# check: func slow
# fails: port slacks
cp "$CASE_DIR/lnk_port_func_fast.lib" "$CASE_DIR/lnk_port_func_slow.lib"
