# fails: statement not understood
# The rectangle of phy_tx_valid becomes a polygon, which the pin map cannot place.
awk '
  /^  PIN phy_tx_valid$/ { inside = 1 }
  inside && $1 == "RECT" { $0 = sprintf("        POLYGON  %s %s %s %s %s %s ;", $2, $3, $4, $3, $4, $5) }
  /^  END phy_tx_valid$/ { inside = 0 }
  { print }
' "$CASE_DIR/lnk_port.lef" > "$CASE_DIR/edited.lef"
mv "$CASE_DIR/edited.lef" "$CASE_DIR/lnk_port.lef"
