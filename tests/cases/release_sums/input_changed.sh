# mode: inputs
# fails: flow/eco.tcl: changed
sed -i 's/^input [0-9a-f]* flow\/eco.tcl$/input 00000000000000000000000000000000 flow\/eco.tcl/' "$CASE_DIR/released.md5"
