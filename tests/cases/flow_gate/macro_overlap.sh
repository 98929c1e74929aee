# fails: illegal macro
echo "[ERROR DPL-0044] macro u_tx_core.u_window.g_bank[1].u_data_high.u_macro overlaps u_rx_core.u_rx_buffer.g_bank[0].u_macro." >> "$CASE_DIR/route.log"
