#!/bin/bash
# Usage: stamp.sh STAMP FILE[:SECTION]... [-- WORD...]
# Rewrites STAMP only when the digest of its inputs changes, so make rebuilds on content.
set -euo pipefail
stamp=$1
shift
digest=$(
  while [ $# -gt 0 ]; do
    item=$1
    shift
    if [ "$item" = "--" ]; then
      printf '%s\n' "$@"
      break
    fi
    file=${item%%:*}
    section=${item#*:}
    if [ ! -f "$file" ]; then
      echo "stamp: missing input $file" >&2
      exit 1
    fi
    if [ "$section" != "$item" ]; then
      awk -v section="# $section" '/^# [A-Z][A-Z ]*$/ { on = ($0 == section) } on' "$file"
    else
      cat "$file"
    fi
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
