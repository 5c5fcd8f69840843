#!/usr/bin/env bash
# =============================================================================
# content_hash.sh : stamp that changes only with its inputs' content
# =============================================================================
#
# Usage: scripts/content_hash.sh STAMP FILE.. [-- WORD..]

set -euo pipefail

stamp=$1
shift
files=()
words=()
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        words=("$@")
        break
    fi
    files+=("$1")
    shift
done

for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "content_hash: missing input $file" >&2
        exit 1
    fi
done

new=$( { sha256sum "${files[@]}" | awk '{print $1}'; printf '%s\n' "${words[@]}"; } | sha256sum | awk '{print $1}')
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
fi
