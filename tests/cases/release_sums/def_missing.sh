# mode: check
# fails: flow/eco.def: missing
rm "$CASE_DIR/flow/eco.def"
