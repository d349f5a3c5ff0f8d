#!/bin/bash
# Input stamp for a flow stage
# Usage: stamp.sh STAMP FILE... ; STAMP_SETTINGS holds the stage's settings.
# The stamp is rewritten only when the hash of the files' content and the settings changes,
# so a fresh checkout with new dates reruns nothing.
set -euo pipefail

stamp=$1
shift

# Hash contents, never dates; a missing input fails the stage
hash=$( {
  printf '%s\n' "${STAMP_SETTINGS:-}"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp: missing input $file" >&2
      exit 1
    fi
    printf '%s ' "$file"
    sha256sum < "$file"
  done
} | sha256sum | cut -c1-16 )

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
echo "$hash" > "$stamp"
echo "stamp: $(basename "$stamp") inputs changed ($hash)"
