#!/usr/bin/env bash
# ======================================================================
# stage.sh    Runs a flow stage when its inputs' content changed
# ======================================================================

# Usage: stage.sh NAME OUTPUT INPUT... -- COMMAND...
# The stage runs when OUTPUT is missing or the digest of the inputs'
# content differs from the one stored at its last success. File dates
# are never compared, because a fresh checkout dates every file anew.

set -euo pipefail

name=$1
output=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: $name has no command after --" >&2
    exit 2
fi
shift

stamps=build/stamps
mkdir -p "$stamps"

# Digest of names and contents; a missing input is an error
digest=$(
    for input in "${inputs[@]}"; do
        if [ ! -f "$input" ]; then
            echo "stage.sh: $name: input $input is missing" >&2
            exit 3
        fi
        printf '%s ' "$input"
        sha256sum < "$input"
    done | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$digest" ]; then
    echo "stage $name: inputs unchanged, $output kept"
    exit 0
fi

# STAGE_RESTAMP=1 records the digest of an output that exists without
# running the stage. It is only for a stage whose list of inputs changed
# while the content of every input it ran with stayed the same.
if [ "${STAGE_RESTAMP:-0}" = 1 ]; then
    if [ ! -f "$output" ]; then
        echo "stage.sh: $name: no $output to restamp" >&2
        exit 5
    fi
    echo "$digest" > "$stamps/$name"
    echo "stage $name: restamped, $output kept"
    exit 0
fi

rm -f "$stamps/$name"
echo "stage $name: running"
"$@"
if [ ! -f "$output" ]; then
    echo "stage.sh: $name finished without $output" >&2
    exit 4
fi
echo "$digest" > "$stamps/$name"
