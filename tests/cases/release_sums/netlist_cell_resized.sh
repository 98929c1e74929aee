# mode: check
# fails: flow/lnk_port_final.v: md5
netlist=$CASE_DIR/flow/lnk_port_final.v
sed '0,/BUFx4_ASAP7_75t_R hold/s//BUFx6f_ASAP7_75t_R hold/' "$netlist" > "$netlist.new"
mv "$netlist.new" "$netlist"
