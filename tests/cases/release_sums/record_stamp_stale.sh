# mode: record
# fails: eco.sum: flow/eco.tcl has changed since the build
# The stage stamps are linked from the build, and the eco stage's stamp names another flow/eco.tcl.
flow=$(dirname "$(readlink "$CASE_DIR/flow/eco.def")")
busy_limit=$(dirname "$(readlink "$CASE_DIR/busy_limit/flow/eco.def")")/..
mkdir -p "$CASE_DIR/synth" "$CASE_DIR/busy_limit/synth"
ln -s "$flow/../synth/synth.sum" "$CASE_DIR/synth/"
ln -s "$flow"/*.sum "$CASE_DIR/flow/"
ln -s "$busy_limit"/*.sum "$CASE_DIR/busy_limit/"
ln -s "$busy_limit/synth/synth.sum" "$CASE_DIR/busy_limit/synth/"
ln -s "$busy_limit"/flow/*.sum "$CASE_DIR/busy_limit/flow/"

stamp=$CASE_DIR/flow/eco.sum
sed 's/^[0-9a-f]*  flow\/eco.tcl$/00000000000000000000000000000000  flow\/eco.tcl/' "$stamp" > "$stamp.new"
mv "$stamp.new" "$stamp"
