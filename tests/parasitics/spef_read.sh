#!/usr/bin/env bash
# Usage: spef_read.sh NETLIST SPEF BLOCK WORK_DIR
set -euo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "spef-read: FAIL: $*" >&2
  exit 1
}

[ $# -eq 4 ] || fail "usage: spef_read.sh NETLIST SPEF BLOCK WORK_DIR"
netlist=$1
spef=$2
block=$3
work=$4
command -v sta > /dev/null || fail "sta not found"
[ -f "$netlist" ] || fail "$netlist not found"
[ -f "$spef" ] || fail "$spef not found"
mkdir -p "$work"
log=$work/spef_read.log
report=$work/annotation.rpt
rm -f "$log" "$report"

NETLIST=$netlist SPEF=$spef BLOCK=$block OUT=$report \
  timeout 900 sta -no_init -no_splash -exit tests/parasitics/spef_read.tcl > "$log" 2>&1 || \
  fail "sta stopped, see $log"
grep -q '^spef-read: read$' "$log" || fail "the SPEF was not read, see $log"
[ -s "$report" ] || fail "no annotation report in $report"

# Every message between the start and the end of the read is a fault.
messages=$(sed -n '/^spef-read: reading/,/^spef-read: read$/p' "$log" | grep -c -i -E '^(\[?warning|\[?error)' || true)
[ "$messages" -eq 0 ] || fail "$messages warnings reading $spef, first: $(sed -n '/^spef-read: reading/,$p' "$log" | grep -m1 -i -E '^(\[?warning|\[?error)')"

# Drivers of loaded nets without parasitics
grep -q '^Found [0-9]* unannotated drivers' "$report" || fail "unexpected annotation report $report"
grep -q '^Found 0 partially unannotated drivers' "$report" || fail "partly annotated drivers, see $report"
line=$(grep '^spef-read: unannotated ' "$log") || fail "no unannotated count in $log"
count=$(echo "$line" | awk '{print $3}')
[ "$count" -eq 0 ] || fail "$count loaded nets without parasitics: ${line#spef-read: unannotated $count }"
unloaded=$(awk '/^spef-read: drivers without loads/ {print $5}' "$log")
nets=$(grep -c '^\*D_NET' "$spef")
echo "spef-read: PASS: $spef, $nets nets, every loaded net annotated, $unloaded drivers without loads, no warning"
