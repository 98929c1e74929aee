# The LEF blocks M8 over the whole outline, as the abstract writer does by itself.
# check: shift slow
# fails: obstructions
sed -i 's/^    LAYER M7 ;$/    LAYER M8 ;\n     RECT  0 0 234.36 327.24 ;\n&/' "$CASE_DIR/lnk_port.lef"
grep -q '^    LAYER M8 ;' "$CASE_DIR/lnk_port.lef"
