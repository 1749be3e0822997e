#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed since
# the stage last passed (checkouts are laid anew, so file dates mean nothing).
# usage: flow/stage.sh STAMP OUTPUT INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ "$#" -lt 2 ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "stage.sh: input $input is missing" >&2
        exit 1
    fi
done
hash=$(for input in "${inputs[@]}"; do echo "== $input"; cat "$input"; done | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$(basename "$stamp" .sha256): up to date"
    exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
if [ ! -e "$output" ]; then
    echo "stage.sh: $output was not written" >&2
    exit 1
fi
echo "$hash" > "$stamp"
