#!/usr/bin/env bash
# The scan stitcher's chain-balance stop, seen to fire on a design with too few core scan flops
set -euo pipefail

cd "$(dirname "$0")/../.."

out=${STITCH_DIR:-build/stitch}
database=${STITCH_DATABASE:-build/flow/3_scan.odb}
script=${STITCH_SCRIPT:-flow/stitch.tcl}
time_limit=${STITCH_TIME_LIMIT:-600}

fail() {
  echo "chain-balance: FAIL: $*" >&2
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
command -v timeout > /dev/null || fail "timeout not found"
[ -f "$database" ] || fail "$database not found"
[ -f "$script" ] || fail "$script not found"
mkdir -p "$out"

# The database is only read, the cut-down design is never written.
set +e
STITCH_DATABASE="$database" STITCH_SCRIPT="$script" STITCH_DIR="$out" timeout "$time_limit" \
  openroad -no_init -no_splash -exit tests/stitch/chain_balance.tcl > "$out/chain_balance.log" 2>&1
status=$?
set -e
grep '^chain-balance' "$out/chain_balance.log" || true
[ $status -ne 124 ] || fail "openroad did not finish in $time_limit s"
[ $status -eq 0 ] || fail "openroad exited with $status, see $out/chain_balance.log"
grep -q '^chain-balance: PASS' "$out/chain_balance.log" || fail "no pass line in $out/chain_balance.log"
[ ! -e "$out/chains.txt" ] || fail "the stitcher wrote $out/chains.txt"
