# mode: check
# fails: busy_limit/flow/eco.def: md5
# The first placed standard cell that is neither a filler nor a tap moves one site east.
def=$CASE_DIR/busy_limit/flow/eco.def
awk '!moved && /\+ PLACED \( / && !/FILLER|TAPCELL/ {
  match($0, /PLACED \( [0-9]+/)
  x = substr($0, RSTART + 9, RLENGTH - 9)
  $0 = substr($0, 1, RSTART + 8) (x + 54) substr($0, RSTART + RLENGTH)
  moved = 1
}
{ print }' "$def" > "$def.new"
mv "$def.new" "$def"
