# mode: check
# fails: busy_limit/flow/lnk_port_final.v: md5
sed -i 's/^output [0-9a-f]* 1.1\/lnk_port_final.v$/output 00000000000000000000000000000000 1.1\/lnk_port_final.v/' "$CASE_DIR/released.md5"
