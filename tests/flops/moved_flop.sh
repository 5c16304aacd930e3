#!/usr/bin/env bash
# The flop check, seen to fail on a database with one register moved and one resized
set -euo pipefail

cd "$(dirname "$0")/../.."

out=${FLOPS_DIR:-build/flops}
database=${FLOPS_DATABASE:-build/flow/7_finish.odb}

fail() {
  echo "moved-flop: FAIL: $*" >&2
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$database" ] || fail "$database not found"
mkdir -p "$out"

openroad -python -exit tests/flops/moved_flop.py "$database" "$out/moved.odb" > "$out/moved.log" 2>&1 || \
  fail "could not write the changed copy, see $out/moved.log"

set +e
openroad -python -exit flow/check_flops.py "$database" "$out/moved.odb" > "$out/check_flops.log" 2>&1
status=$?
set -e
cat "$out/check_flops.log"
[ $status -ne 0 ] || fail "check_flops.py passed a moved and a resized register"
grep -q '^check_flops FAIL: .* 2 changed$' "$out/check_flops.log" || fail "check_flops.py did not name exactly two changed registers"

# The unchanged database must pass against itself
openroad -python -exit flow/check_flops.py "$database" "$database" > "$out/check_same.log" 2>&1 || \
  fail "check_flops.py failed a database against itself, see $out/check_same.log"
grep -q '^check_flops PASS' "$out/check_same.log" || fail "no pass line in $out/check_same.log"
echo "moved-flop: PASS"
rm -f "$out/moved.odb"
