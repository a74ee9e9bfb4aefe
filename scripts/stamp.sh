#!/usr/bin/env bash
# Write a hash of the named files' contents and of the extra words to STAMP, and touch STAMP only
# when the hash changes, so that make reruns a stage on new content and never on a new date.
# Usage: stamp.sh STAMP FILE... [-- WORD...]
set -euo pipefail
stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
# Paths inside the checkout are hashed relative to it, so that a build folder keeps its keys in
# another checkout of the same commit
root=$(cd "$(dirname "$0")/.." && pwd)
new=$( { for file in "${files[@]}"; do printf '%s ' "${file#"$root"/}"; sha256sum < "$file"; done; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
