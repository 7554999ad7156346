#!/bin/sh
results=$1
name=$2
shift 2
echo "=== $name: $*"
start=$(date +%s)
if "$@"; then
  verdict=passed
else
  verdict=failed
fi
echo "$verdict $(($(date +%s) - start)) s $name" >> "$results"
echo "=== $name $verdict"
