# fails: DRC violations
echo '[INFO DRT-0199]   Number of violations = 3.' >> "$CASE_DIR/route.log"
