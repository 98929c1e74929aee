# mode: record
# fails: nothing is recorded
# The first placed standard cell that is neither a filler nor a tap is flipped.
def=$CASE_DIR/flow/eco.def
awk '!flipped && /\+ PLACED \( .* \) N ;$/ && !/FILLER|TAPCELL/ { sub(/\) N ;$/, ") FN ;"); flipped = 1 }
{ print }' "$def" > "$def.new"
mv "$def.new" "$def"
