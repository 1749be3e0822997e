#!/usr/bin/env bash
# The partition's hand-off SDCs with the func input budget of hit_ready
# raised from 7.5 to 7.6 ns. Its path is the worst func setup path at
# ss_100C_1v60, so the hand-off check must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/checks/bad}/handoff
shift || true

# From make handoff, and checked against the partition's sign-off run
good=${HANDOFF:-build/handoff}/whf_hitfind
mkdir -p "$out/whf_hitfind"

for sdc in "$good"/whf_hitfind_func_*.sdc; do
    sed '/\[get_ports {hit_ready}\]$/s/^set_input_delay 7\.500000 /set_input_delay 7.600000 /' "$sdc" \
        > "$out/whf_hitfind/$(basename "$sdc")"
done
cp "$good"/whf_hitfind_shift_*.sdc "$out/whf_hitfind/"
changed=$(cat "$out"/whf_hitfind/whf_hitfind_func_*.sdc | grep -c '^set_input_delay 7\.600000 .*{hit_ready}' || true)
if [ "$changed" -ne 3 ]; then
    echo "handoff_bad_budget.sh: the budget changed in $changed SDCs, not in all 3 corners" >&2
    exit 1
fi

make --no-print-directory -f scripts/handoff.mk handoff-check-whf_hitfind HANDOFF="$out" "$@"
