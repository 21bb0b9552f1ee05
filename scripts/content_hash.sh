#!/bin/bash
# ============================================================================
# content_hash.sh
# Rewrite a stage stamp only when its inputs change
# ============================================================================
set -euo pipefail

stamp=$1
shift

for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "content_hash: missing input $input" >&2
        exit 1
    fi
done

digest=$( (printf '%s\n' "$@"; sha256sum "$@" | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
