# fails: unrouted net
echo "[WARNING DRT-0500] 2 unrouted nets." >> "$CASE_DIR/route.log"
