#!/bin/bash
# Rewrites a stage's stamp only when the hash of its inputs has changed, so that
# make rebuilds on content and not on file dates.
set -euo pipefail

stamp=$1
shift
hash=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)

if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "inputs of $(basename "$stamp") changed"
