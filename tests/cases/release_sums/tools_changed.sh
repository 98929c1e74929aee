# mode: inputs
# fails: tool versions
sed -i 's/^tools .*/tools 00000000000000000000000000000000/' "$CASE_DIR/released.md5"
