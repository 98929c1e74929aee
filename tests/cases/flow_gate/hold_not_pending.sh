# fails: negative slack: hold
sed -i '2s/hold wns      4.1/hold wns     -6.3/' "$CASE_DIR/final/summary_shift.rpt"
