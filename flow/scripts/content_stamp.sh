#!/bin/bash
# ==============================================================================
# content_stamp.sh    Rewrites a stamp only when its inputs' content changes
# ==============================================================================
# Usage: content_stamp.sh STAMP FILE... [-- WORD...]
# The stamp holds one hash of every file's name and content and of the words
# (settings from make). Its date moves only when that hash changes, so a
# fresh checkout with older build results rebuilds nothing.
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
        echo "content_stamp: missing input $file" >&2
        exit 1
    fi
done

hash=$( {
    for file in "${files[@]}"; do
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    printf '%s\n' "$@"
} | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
    echo "content_stamp: $(basename "$stamp") changed"
fi
