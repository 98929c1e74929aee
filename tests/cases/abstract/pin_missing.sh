# The LEF loses the pin apb_penable, which the model still has.
# check: func slow
# fails: pins
sed -i '/^  PIN apb_penable$/,/^  END apb_penable$/d' "$CASE_DIR/lnk_port.lef"
! grep -q 'PIN apb_penable' "$CASE_DIR/lnk_port.lef"
