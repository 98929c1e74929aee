#!/bin/sh
# Runs the abstract check on damaged copies of the hand-off views and expects each to fail, with the text
# after "# fails:" on one of its FAIL lines. Each case script edits the copies in CASE_DIR, and its
# "# check:" line names the mode and corner to check.
# Usage: abstract_cases.sh CASES   (with CHECK_RUN, HANDOFF_DIR, VIEWS_DIR and CASE_OUT set)
set -u
cases=$1
status=0
count=0

for case in "$cases"/*.sh; do
  name=$(basename "$case" .sh)
  dir=$CASE_OUT/$name
  count=$((count + 1))
  expected=$(sed -n 's/^# fails: //p' "$case")
  check=$(sed -n 's/^# check: //p' "$case")
  if [ -z "$expected" ] || [ -z "$check" ]; then
    echo "$name: needs a '# fails:' and a '# check:' line"
    status=1
    continue
  fi
  set -- $check
  mode=$1
  corner=$2

  rm -rf "$dir"
  mkdir -p "$dir/out"
  cp "$VIEWS_DIR"/*.lib "$VIEWS_DIR"/*.lef "$HANDOFF_DIR"/*.sdc "$dir/"
  if ! CASE_DIR=$dir sh "$case" > "$dir/edit.log" 2>&1; then
    echo "$name: the edit failed, see $dir/edit.log"
    status=1
    continue
  fi

  failed=0
  for role in sdc flat wrapper; do
    ROLE=$role MODE=$mode CORNER=$corner HANDOFF_DIR=$dir ABSTRACT_OUT=$dir/out \
      $CHECK_RUN scripts/abstract_check.tcl > "$dir/$role.log" 2>&1 || failed=1
  done
  if [ $failed -eq 0 ]; then
    echo "$name: PASSED, but must fail"
    status=1
  elif line=$(cat "$dir"/sdc.log "$dir"/flat.log "$dir"/wrapper.log | grep 'FAIL' | grep -m1 -e "$expected"); then
    echo "$name: fails as it must: $(echo "$line" | sed 's/^ *//' | cut -c1-160)"
  else
    echo "$name: failed, but not on '$expected', see $dir"
    status=1
  fi
done

[ $count -gt 0 ] || { echo "no cases in $cases"; exit 1; }
exit $status
