#!/usr/bin/env bash
# The load check on its own cases: clean.v passes, and dangling.v fails and
# names exactly its two cells.
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${CASES_DIR:-build/check_loads_cases}
mkdir -p "$out"

fail() {
  echo "check-loads cases: FAIL: $*" >&2
  exit 1
}

tests/netlist/check_loads.sh tests/cases/netlist/clean.v "$out/clean.log" || fail "clean.v did not pass"
if tests/netlist/check_loads.sh tests/cases/netlist/dangling.v "$out/dangling.log"; then
  fail "dangling.v passed"
fi
grep -q '^check-loads: FAIL 7 cells with outputs, 1 clock-tree dummy loads, 2 other cells driving nothing' "$out/dangling.log" ||
  fail "dangling.v did not fail on two cells, see $out/dangling.log"
names=$(grep '^drives nothing:' "$out/dangling.log" | cut -d' ' -f3 | tr '\n' ' ')
[ "$names" = "clkload1 place1 " ] || fail "dangling.v named '$names', not clkload1 and place1"
echo "check-loads cases: PASS (clean.v passes, dangling.v fails on clkload1 and place1)"
