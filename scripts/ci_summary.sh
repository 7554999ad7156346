#!/bin/sh
results=$1
steps=$2
passed=0
failed=0
if [ -s "$results" ]; then
  cat "$results"
  passed=$(grep -c '^passed' "$results")
  failed=$(grep -c '^failed' "$results")
fi

# A step that never reported, because a product it needs was not made, counts as failed.
missing=$((steps - passed - failed))
if [ "$missing" -gt 0 ]; then
  echo "$missing of $steps steps did not run"
  failed=$((failed + missing))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
