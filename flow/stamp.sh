#!/usr/bin/env bash
# Content stamp for make

set -euo pipefail
stamp=$1
shift

# hash the inputs and the settings passed in STAMP_SETTINGS
files=$(sha256sum "$@")
digest=$(printf '%s\n%s\n' "$files" "${STAMP_SETTINGS:-}" | sha256sum)

# rewrite the stamp only when the digest changes, so that its date follows the content
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$digest" != "$(cat "$stamp")" ]; then
  printf '%s\n' "$digest" > "$stamp"
  echo "stamp: inputs of $stamp changed"
fi
