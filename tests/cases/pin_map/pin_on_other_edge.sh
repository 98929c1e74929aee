# fails: differs from the LEF's
# The pin of phy_tx_valid is moved from the west edge to the east edge at the same height.
awk '
  /^  SIZE / { width = $2 }
  /^  PIN phy_tx_valid$/ { inside = 1 }
  inside && $1 == "RECT" { $0 = sprintf("        RECT  %.3f %s %s %s ;", width - ($4 - $2), $3, width, $5) }
  /^  END phy_tx_valid$/ { inside = 0 }
  { print }
' "$CASE_DIR/lnk_port.lef" > "$CASE_DIR/moved.lef"
mv "$CASE_DIR/moved.lef" "$CASE_DIR/lnk_port.lef"
