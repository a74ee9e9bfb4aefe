#!/usr/bin/env bash
# Manifest of the hand-off folder: every expected file with its size and sha256.
# Usage: [HANDOFF_SOURCES="DATABASE..."] handoff_manifest.sh FOLDER FILE...
# FILE is relative to FOLDER. The databases that the files come from are recorded with their hash.
set -euo pipefail
folder=$1
shift
files=("$@")

# A manifest only for a complete hand-off
manifest=$folder/MANIFEST
rm -f "$manifest"
missing=0
for file in "${files[@]}"; do
  if [ ! -f "$folder/$file" ]; then
    echo "handoff_manifest: missing $folder/$file"
    missing=$((missing + 1))
  elif [ ! -s "$folder/$file" ]; then
    echo "handoff_manifest: empty $folder/$file"
    missing=$((missing + 1))
  fi
done
for source in ${HANDOFF_SOURCES:-}; do
  if [ ! -s "$source" ]; then
    echo "handoff_manifest: missing source database $source"
    missing=$((missing + 1))
  fi
done
if [ "$missing" -gt 0 ]; then
  echo "handoff_manifest: FAIL, missing or empty: $missing, no manifest written"
  exit 1
fi

{
  echo "# Thrift-LDE hand-off, written by scripts/handoff_manifest.sh (make handoff) on $(date -u +%Y-%m-%dT%H:%MZ)"
  echo "# from commit $(git -C "$(dirname "$0")" describe --always --dirty 2>/dev/null || echo unknown)"
  for source in ${HANDOFF_SOURCES:-}; do
    echo "# source $source $(stat -L -c %s "$source") $(sha256sum < "$source" | cut -d' ' -f1)"
  done
  echo "# PATH BYTES SHA256"
  for file in "${files[@]}"; do
    echo "$file $(stat -L -c %s "$folder/$file") $(sha256sum < "$folder/$file" | cut -d' ' -f1)"
  done
} > "$manifest.partial"
mv "$manifest.partial" "$manifest"
echo "handoff_manifest: ${#files[@]} files in $manifest"
