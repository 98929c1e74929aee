# fails: ports have no pin
# The pin of scan_en is taken out of the abstract.
sed -i '/^  PIN scan_en$/,/^  END scan_en$/d' "$CASE_DIR/lnk_port.lef"
