#!/bin/sh
# usage: ci_summary.sh RESULTS
results=$1
if [ ! -s "$results" ]; then
  echo "no step ran"
  exit 1
fi
cat "$results"
passed=$(grep -c '^passed' "$results")
failed=$(grep -c '^failed' "$results")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
