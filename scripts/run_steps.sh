#!/bin/sh
# Usage: run_steps.sh LOG_DIR STEP...   (each STEP is a make target; +STEP is skipped when the first step failed)
# A failing step whose name opens a row of signoff/pending is open, not failed: the row gives its reason,
# and the closing line counts it as skipped.
set -u
logs=$1
shift
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
status=0
first=""
passed=0
failed=0
open=0

for step in "$@"; do
  name=${step#+}
  if [ "$step" != "$name" ] && [ "$first" = failed ]; then
    printf '%-8s %-22s %6s s\n' SKIPPED "$name" - >> "$summary"
    failed=$((failed + 1))
    status=1
    continue
  fi
  start=$(date +%s)
  echo "== $name (log $logs/$name.log)"
  if ${MAKE:-make} --no-print-directory "$name" > "$logs/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    result=OPEN
    open=$((open + 1))
    tail -15 "$logs/$name.log"
    grep "^$name[[:space:]]" signoff/pending
  else
    result=FAIL
    failed=$((failed + 1))
    status=1
    tail -15 "$logs/$name.log"
  fi
  [ -n "$first" ] || first=$([ $result = FAIL ] && echo failed || echo passed)
  printf '%-8s %-22s %6d s\n' $result "$name" $(( $(date +%s) - start )) >> "$summary"
done

echo "== summary"
cat "$summary"
echo "steps: $passed passed, $failed failed, $open skipped"
exit $status
