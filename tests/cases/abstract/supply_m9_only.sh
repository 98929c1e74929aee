# The VDD pin loses its M8 straps.
# check: func slow
# fails: supply VDD
awk '/^  PIN VDD/ {pin = 1} /^  END VDD/ {pin = 0}
     pin && /^    PORT/ {held = $0; next}
     pin && held != "" && /LAYER M8/ {skip = 1; held = ""; next}
     pin && held != "" {print held; held = ""}
     skip && /^    END/ {skip = 0; next}
     !skip {print}' "$CASE_DIR/lnk_port.lef" > "$CASE_DIR/edited.lef"
mv "$CASE_DIR/edited.lef" "$CASE_DIR/lnk_port.lef"
! awk '/^  PIN VDD/,/^  END VDD/' "$CASE_DIR/lnk_port.lef" | grep -q 'LAYER M8'
