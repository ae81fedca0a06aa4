#!/usr/bin/env bash
# Stage input hash

# Usage: hash.sh STAMP FILE... [-- SETTING...]
# Writes the hash of the files' contents and the settings to STAMP only when
# it changed, so that make reruns a stage on a change of content, not of date.
set -euo pipefail

stamp=$1
shift
digest=$(
    while (($#)); do
        if [[ $1 == -- ]]; then
            shift
            printf 'setting %s\n' "$@"
            break
        fi
        if [[ ! -f $1 ]]; then
            echo "hash: missing input $1" >&2
            exit 1
        fi
        printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1"
        shift
    done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
    echo "$digest" > "$stamp"
    echo "hash: $stamp changed"
fi
