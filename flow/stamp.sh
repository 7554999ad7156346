#!/bin/sh
set -e

# STAMP, FILES AND SETTINGS
stamp=$1
shift
files=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
[ "$1" = "--" ] && shift
settings="$*"

# DIGEST
digest=$( {
  for file in $files; do
    sha256sum "$file"
  done
  printf '%s\n' "$settings"
} | sha256sum | cut -d' ' -f1 )

# The stamp keeps its date unless the content or the settings change, because a
# fresh checkout gives every file a new date.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
  echo "inputs changed: $stamp"
fi
