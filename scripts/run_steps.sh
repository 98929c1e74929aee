#!/bin/sh
# Usage: run_steps.sh LOG_DIR STEP...   (each STEP is a make target; +STEP is skipped when a step before it
# without + failed)
# A failing step whose name opens a row of signoff/pending is open, not failed: the row gives its reason,
# and the closing line counts it as skipped.
set -u
logs=$1
shift
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
status=0
gate=passed
passed=0
failed=0
open=0

for step in "$@"; do
  name=${step#+}
  if [ "$step" != "$name" ] && [ "$gate" = failed ]; then
    printf '%-8s %-26s %6s s\n' SKIPPED "$name" - >> "$summary"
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
  [ "$step" != "$name" ] || [ $result != FAIL ] || gate=failed
  printf '%-8s %-26s %6d s\n' $result "$name" $(( $(date +%s) - start )) >> "$summary"
done

echo "== summary"
cat "$summary"
echo "steps: $passed passed, $failed failed, $open skipped"
exit $status
