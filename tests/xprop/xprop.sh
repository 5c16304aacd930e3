#!/usr/bin/env bash
# Four-state simulation of the RTL top after reset, failing on any unknown control output
set -euo pipefail

cd "$(dirname "$0")/../.."

out=${XPROP_DIR:-build/xprop}
rtl=${XPROP_RTL:-rtl}
time_limit=${XPROP_TIME_LIMIT:-300}

fail() {
  echo "xprop: FAIL: $*" >&2
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sources=("$rtl"/*.sv models/fakeregfile_128x64.v tb/models/icg_model.v tests/xprop/xprop_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out"

# Icarus cannot narrow the sensitivity of some always_comb blocks and says
# so with a "sorry" line each. These are logged, not errors.
iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb "${sources[@]}" > "$out/compile.log" 2>&1 ||
  fail "iverilog failed, see $out/compile.log"

set +e
timeout "$time_limit" vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1
status=$?
set -e
grep -e 'unknown control' -e '^checked' "$out/xprop.log" | head -n 11 || true
[ $status -ne 124 ] || fail "simulation did not finish in $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log" || fail "no pass line in $out/xprop.log"
echo "xprop: PASS"
