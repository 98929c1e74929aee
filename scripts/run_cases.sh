#!/bin/sh
# Runs a check on each bad case in CASES and expects it to fail, with the text after "# fails:" on one of
# its FAIL lines. A case script edits copies: it writes CASE_DIR/design.odb, or changes CASE_DIR/flow, or
# both. CHECK_RUN is the layout tool's command line and INPUT the good database.
# Usage: run_cases.sh CASES COMMAND...   (COMMAND sees INPUT, FLOW_SCRIPTS_DIR and CASE_DIR)
set -u
cases=$1
shift
out=${CASE_OUT:-build/checks/cases}/$(basename "$cases")
good=$INPUT
status=0
count=0

for case in "$cases"/*.tcl; do
  name=$(basename "$case" .tcl)
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r flow "$dir/flow"
  count=$((count + 1))
  expected=$(sed -n 's/^# fails: //p' "$case")
  if [ -z "$expected" ]; then
    echo "$name: no '# fails:' line"
    status=1
    continue
  fi

  if ! CASE_DIR=$dir INPUT=$good $CHECK_RUN "$case" > "$dir/edit.log" 2>&1; then
    echo "$name: the edit failed, see $dir/edit.log"
    status=1
    continue
  fi
  design=$dir/design.odb
  [ -f "$design" ] || design=$good

  if INPUT=$design FLOW_SCRIPTS_DIR=$dir/flow CASE_DIR=$dir "$@" > "$dir/check.log" 2>&1; then
    echo "$name: PASSED, but must fail"
    status=1
  elif line=$(grep 'FAIL' "$dir/check.log" | grep -m1 -e "$expected"); then
    echo "$name: fails as it must: $(echo "$line" | sed 's/^ *//' | cut -c1-160)"
  else
    echo "$name: failed, but not on '$expected', see $dir/check.log"
    status=1
  fi
done

[ $count -gt 0 ] || { echo "no cases in $cases"; exit 1; }
exit $status
