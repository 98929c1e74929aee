# fails: supply not connected
echo "[WARNING ODB-0378] Global connections are not set up." >> "$CASE_DIR/route.log"
