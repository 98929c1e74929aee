# fails: no shape on the outline
# The pin of core_clk is moved 5 um into the block, off the north edge.
awk '
  /^  PIN core_clk$/ { inside = 1 }
  inside && $1 == "RECT" { $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 - 5, $4, $5 - 5) }
  /^  END core_clk$/ { inside = 0 }
  { print }
' "$CASE_DIR/lnk_port.lef" > "$CASE_DIR/moved.lef"
mv "$CASE_DIR/moved.lef" "$CASE_DIR/lnk_port.lef"
