# fails: negative slack: hold wns -6.3 ps in mode func at slow
# A pending row for the setup item of a mode and corner leaves its hold to the gate.
sed -i '1s/setup wns     14.4/setup wns    -20.0/; 1s/hold wns     28.2/hold wns     -6.3/' "$CASE_DIR/final/summary_func.rpt"
echo "lnk_port:slack:setup/func/SS  the case's own row" > "$CASE_DIR/pending"
