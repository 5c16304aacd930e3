#!/usr/bin/env bash
# Compares the stage databases of two builds of one commit.
#
# usage: compare_builds.sh FLOW_DIR_A FLOW_DIR_B OUT STAGE...
#   e.g. compare_builds.sh build/flow /tmp/other/build/flow build/repeat 3_scan 4_place 5_cts
#
# For each stage, byte-equal databases pass at once. Otherwise both are
# dumped (dump_db.py) and the dumps compared twice: in the databases' own
# order with ids ("ids"), and sorted with ids left out ("content"). A stage
# passes only if both agree. The first differing lines are printed. Exits 1
# if any stage differs or cannot be read.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
a=${1:?flow folder A}
b=${2:?flow folder B}
out=${3:?output folder}
shift 3
[ $# -gt 0 ] || { echo "compare-builds: FAIL: no stage named" >&2; exit 1; }
command -v openroad > /dev/null || { echo "compare-builds: FAIL: openroad not found" >&2; exit 1; }
mkdir -p "$out"

status=0
for stage in "$@"; do
  da=$a/$stage.odb
  db=$b/$stage.odb
  for f in "$da" "$db"; do
    [ -f "$f" ] || { echo "compare-builds: $stage: FAIL: $f not found"; status=1; continue 2; }
  done
  if cmp -s "$da" "$db"; then
    echo "compare-builds: $stage: byte-equal ($(stat -c %s "$da") bytes)"
    continue
  fi
  for side in a b; do
    f=$([ $side = a ] && echo "$da" || echo "$db")
    openroad -no_init -no_splash -python -exit "$here/dump_db.py" "$f" "$out/$stage.$side" \
      > "$out/$stage.$side.log" 2>&1 || { echo "compare-builds: $stage: FAIL: dump of $f, see $out/$stage.$side.log"; status=1; continue 2; }
  done
  verdict=equal
  for kind in insts nets guides pins; do
    if ! cmp -s "$out/$stage.a.$kind" "$out/$stage.b.$kind"; then
      lines=$(diff "$out/$stage.a.$kind" "$out/$stage.b.$kind" | grep -c '^[<>]' || true)
      # content: ids dropped (first field of insts and nets), sorted
      if [ $kind = insts ] || [ $kind = nets ]; then
        content_a=$(cut -d' ' -f2- "$out/$stage.a.$kind" | LC_ALL=C sort | sha256sum)
        content_b=$(cut -d' ' -f2- "$out/$stage.b.$kind" | LC_ALL=C sort | sha256sum)
      else
        content_a=$(LC_ALL=C sort "$out/$stage.a.$kind" | sha256sum)
        content_b=$(LC_ALL=C sort "$out/$stage.b.$kind" | sha256sum)
      fi
      same=$([ "$content_a" = "$content_b" ] && echo "contents equal" || echo "contents differ")
      echo "compare-builds: $stage: $kind differ in $lines lines ($same)"
      diff "$out/$stage.a.$kind" "$out/$stage.b.$kind" | grep '^[<>]' | head -n 6 | sed 's/^/    /' || true
      verdict=differ
    fi
  done
  if [ $verdict = equal ]; then
    echo "compare-builds: $stage: databases differ in bytes, dumps equal in content and ids"
  else
    status=1
  fi
done
[ $status -eq 0 ] && echo "compare-builds: PASS" || echo "compare-builds: FAIL"
exit $status
