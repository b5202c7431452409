#!/bin/bash
# usage: unchanged.sh check|record STAMP INPUT...
# A stage is redone when the content of its inputs changes, not their dates,
# because every checkout lays the files down anew.
set -euo pipefail

action=$1
stamp=$2
shift 2

digest=$(
    for input in "$@"; do
        if [ -d "$input" ]; then
            find "$input" -type f | LC_ALL=C sort
        else
            echo "$input"
        fi
    done | while read -r file; do
        [ -e "$file" ] || { echo "missing input: $file" >&2; exit 1; }
        sha256sum "$file"
    done | sha256sum | cut -d' ' -f1
)

case $action in
    check)
        [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]
        ;;
    record)
        mkdir -p "$(dirname "$stamp")"
        echo "$digest" > "$stamp"
        ;;
    *)
        echo "unknown action: $action" >&2
        exit 2
        ;;
esac
