#!/usr/bin/env bash
# Revision B's SDC against its port budgets, and a copy with 460 ps on the ce_ inputs that must fail
set -euo pipefail

cd "$(dirname "$0")/../.."

out=${BUDGET_DIR:-build/budget}
mkdir -p "$out"

fail() {
  echo "revb-budgets: FAIL: $*" >&2
  exit 1
}

python3 tests/budget/revb_budgets.py sdc/func_revb.sdc || fail "sdc/func_revb.sdc is below revision B's budgets"

sed -e 's/-max 490 \$ce_inputs/-max 460 $ce_inputs/' sdc/func_revb.sdc > "$out/func_revb_460.sdc"
cmp -s sdc/func_revb.sdc "$out/func_revb_460.sdc" && fail "no ce_ input budget to change in sdc/func_revb.sdc"
if python3 tests/budget/revb_budgets.py "$out/func_revb_460.sdc" > "$out/loose.log"; then
  cat "$out/loose.log"
  fail "the check passed 460 ps on the ce_ inputs"
fi
grep -q 'ce_inputs: 460 ps, below the budget of 490 ps' "$out/loose.log" || fail "the check did not name the ce_ inputs"
echo "revb-budgets: PASS"
