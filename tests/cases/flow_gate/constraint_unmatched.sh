# fails: constraint matches nothing
echo "[WARNING STA-0349] instance '*.words[*' not found." >> "$CASE_DIR/final_func.log"
