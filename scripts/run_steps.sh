#!/bin/sh
# Usage: run_steps.sh LOG_DIR STEP...   (each STEP is a make target; +STEP is skipped when the first step failed)
set -u
logs=$1
shift
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
status=0
first=""

for step in "$@"; do
  name=${step#+}
  if [ "$step" != "$name" ] && [ "$first" = failed ]; then
    printf '%-8s %-22s %6s s\n' SKIPPED "$name" - >> "$summary"
    status=1
    continue
  fi
  start=$(date +%s)
  echo "== $name (log $logs/$name.log)"
  if ${MAKE:-make} --no-print-directory "$name" > "$logs/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    status=1
    tail -15 "$logs/$name.log"
  fi
  [ -n "$first" ] || first=$([ $result = PASS ] && echo passed || echo failed)
  printf '%-8s %-22s %6d s\n' $result "$name" $(( $(date +%s) - start )) >> "$summary"
done

echo "== summary"
cat "$summary"
exit $status
