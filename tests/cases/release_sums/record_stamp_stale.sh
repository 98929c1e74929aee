# mode: record
# fails: eco.sum: flow/eco.tcl has changed since the build
# The stage stamps are linked from the build, and the eco stage's stamp names another flow/eco.tcl.
flow=$(dirname "$(readlink "$CASE_DIR/flow/eco.def")")
eco=$(dirname "$(readlink "$CASE_DIR/busy_limit/repair.def")")
mkdir -p "$CASE_DIR/synth" "$CASE_DIR/busy_limit/synth" "$CASE_DIR/busy_limit/patch"
ln -s "$flow/../synth/synth.sum" "$CASE_DIR/synth/"
ln -s "$flow"/*.sum "$CASE_DIR/flow/"
ln -s "$eco"/*.sum "$CASE_DIR/busy_limit/"
ln -s "$eco/synth/synth.sum" "$CASE_DIR/busy_limit/synth/"
ln -s "$eco"/patch/*.sum "$CASE_DIR/busy_limit/patch/"

stamp=$CASE_DIR/flow/eco.sum
sed 's/^[0-9a-f]*  flow\/eco.tcl$/00000000000000000000000000000000  flow\/eco.tcl/' "$stamp" > "$stamp.new"
mv "$stamp.new" "$stamp"
