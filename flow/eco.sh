#!/bin/bash
# Post-route ECO stage: flow/eco.tcl (repair, legalization and the touched
# nets' route), up to four rounds of flow/eco_mend.tcl while the detailed
# router leaves violations, each in a session of its own, and
# flow/eco_report.tcl (write, extraction, timing). Violations after the
# last round stop the stage.
#
# Usage: flow/eco.sh IN OUT (the route stage's database and the ECO's)
set -euo pipefail
in=$1
out=$2
flow_dir=$(dirname "$out")
log_dir=$flow_dir/logs
report_dir=$flow_dir/reports
base=${out%.odb}
openroad=${OPENROAD:-openroad}
rounds=4

# run_session SCRIPT LOG: one OpenROAD session; on failure the end of its log
run_session() {
  if ! "$openroad" -no_init -exit "$1" > "$log_dir/$2.log" 2>&1; then
    tail -n 40 "$log_dir/$2.log"
    echo "eco: $1 failed (log $log_dir/$2.log)" >&2
    exit 1
  fi
}

# violations DB: the count that the session wrote beside DB
violations() {
  if [[ ! -f $1.violations ]] || ! grep -qxE '[0-9]+' "$1.violations"; then
    echo "eco: no violation count for $1" >&2
    exit 1
  fi
  cat "$1.violations"
}

rm -f "${base}"_route*.odb "${base}"_route*.odb.violations "$report_dir"/eco_drc_round*.rpt
db=${base}_route0.odb
report=$report_dir/eco_drc_round0.rpt
IN=$in OUT=$db DRC_OUT=$report run_session flow/eco.tcl 6_eco
count=$(violations "$db")
echo "eco: touched nets' route, $count violations"
round=0
while (( count > 0 )); do
  if (( round == rounds )); then
    echo "eco: $count violations left after $rounds mending rounds ($report)" >&2
    exit 1
  fi
  round=$((round + 1))
  next=${base}_route$round.odb
  next_report=$report_dir/eco_drc_round$round.rpt
  ROUND=$round IN=$db DRC=$report OUT=$next DRC_OUT=$next_report run_session flow/eco_mend.tcl 6_eco_mend$round
  db=$next
  report=$next_report
  count=$(violations "$db")
  echo "eco: mending round $round, $count violations"
done
IN=$db OUT=$out run_session flow/eco_report.tcl 6_eco_report
