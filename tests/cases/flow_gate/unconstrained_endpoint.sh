# fails: unconstrained endpoints
echo "[WARNING STA-0483] 4 unconstrained endpoints." >> "$CASE_DIR/final/func_checks.rpt"
