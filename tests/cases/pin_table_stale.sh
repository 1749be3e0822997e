#!/usr/bin/env bash
# A copy of the partition pin table with the func budget of hit_ready
# changed by hand from 7.50 to 7.60 ns. The pin table check must fail on it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/checks/bad}/pin-table
shift || true
mkdir -p "$out"

sed '/^``hit_ready``/s/ 7\.50 \/ 0\.00 / 7.60 \/ 0.00 /' doc/partition_pins.rst > "$out/partition_pins.rst"
changed=$(diff doc/partition_pins.rst "$out/partition_pins.rst" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
    echo "pin_table_stale.sh: the edit changed $changed lines, not 1" >&2
    exit 1
fi

make --no-print-directory -f scripts/pin_table.mk pin-table-check PIN_TABLE_DOC="$out/partition_pins.rst" \
    PIN_TABLE_WORK="$out/work" "$@"
