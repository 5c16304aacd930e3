#!/usr/bin/env bash
# Fails on any cell of a netlist whose outputs drive nothing, other than the
# clock tree's dummy loads (check_loads.tcl).
# usage: check_loads.sh NETLIST LOG
set -euo pipefail

cd "$(dirname "$0")/../.."

netlist=${1:?netlist}
log=${2:?log}
time_limit=${CHECK_LOADS_TIME_LIMIT:-600}

fail() {
  echo "check-loads: FAIL: $*" >&2
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
command -v timeout > /dev/null || fail "timeout not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "$netlist not found"
mkdir -p "$(dirname "$log")"

set +e
NETLIST="$netlist" timeout "$time_limit" openroad -no_init -no_splash -exit tests/netlist/check_loads.tcl > "$log" 2>&1
status=$?
set -e
grep '^drives nothing:' "$log" | head -n 20 || true
[ $status -ne 124 ] || fail "openroad did not finish in $time_limit s"
line=$(grep '^check-loads: ' "$log" | tail -n 1 || true)
[ -n "$line" ] || fail "no result line in $log (openroad exited with $status)"
echo "$line"
[ $status -eq 0 ] || fail "openroad exited with $status, see $log"
case "$line" in
  "check-loads: PASS "*) ;;
  *) exit 1 ;;
esac
