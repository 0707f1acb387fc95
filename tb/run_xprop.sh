#!/usr/bin/env bash
# usage: tb/run_xprop.sh
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XPROP_OUT:-build/tb/xprop}
tb/sources.sh "$out"
simulator=${XPROP_SIMULATOR:-$(ls tools/*_xprop.sh)}
period=$(python3 -c 'import json; print(json.load(open("designs/chip.json"))["clocks"][0]["period_ns"])')
status=0

passes() {
    [ "$(tail -n 1 "$1")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$1"
}

# every control output known after rst_n, and the reset run from an unknown start
for run in "xprop" "resets +seed=1"; do
    log="$out/$(echo "$run" | sed 's/ +/,/g').log"
    "$simulator" "$out/sources.f" 1 +test=$run +period_ns=$period > "$log" 2>&1 || true
    if passes "$log"; then echo "$run: PASS"; else echo "$run: FAIL"; grep -m 5 ERROR "$log" || tail -5 "$log"; status=1; fi
done

# without rst_n the outputs must be seen unknown
log=$out/no_reset.log
"$simulator" "$out/sources.f" 1 +test=xprop +no_reset +period_ns=$period > "$log" 2>&1 || true
if grep -q 'unknown output' "$log" && ! passes "$log"; then
    echo "xprop without rst_n: fails as it must"
    grep -m 1 'unknown output' "$log"
else
    echo "xprop without rst_n: FAIL, no unknown output seen"
    status=1
fi
exit $status
