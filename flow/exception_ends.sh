#!/bin/bash
# Lists the endpoints that each path exception of the sign-off SDCs covers on
# a database, one file per mode: flow/exception_ends.sh DB OUT_PREFIX
# writes OUT_PREFIX_func.tsv and OUT_PREFIX_shift.tsv (tag, endpoint pin) and
# prints each filter's count. Two databases' lists can then be compared with
# diff. Run from the project's root.
# It counts endpoints that have a timed path under the filter, so it can read
# fewer than the sign-off exceptions audit: on the finished block of ede5b0e
# it matches the audit's counts on every filter but shift's ring_to_core (1
# against 14; the cause was not looked into).
set -euo pipefail
db=$1
prefix=$2
tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT
declare -A filters
filters[func]='scan_in {-from [get_ports scan_in[*]]} scan_out {-to [get_ports scan_out[*]]}
  rst_n {-from [get_ports rst_n]} ring_rst_n {-from [get_ports ring_rst_n]}
  ring_to_core {-from [get_clocks ring_clk] -to [get_clocks clk]}
  core_to_ring {-from [get_clocks clk] -to [get_clocks ring_clk]}'
filters[shift]='functional_inputs {-from [get_ports {ce_valid ce_data[*] ce_prb[*] ce_ant[*] ce_group[*] ce_exp[*] ce_first ce_last rpt_ready ring_in_valid ring_in_data[*] ring_in_first ring_out_ready}]}
  functional_outputs {-to [get_ports {ce_ready rpt_valid rpt_data[*] rpt_first rpt_last ring_in_ready ring_out_valid ring_out_data[*] ring_out_first}]}
  rst_n {-from [get_ports rst_n]} ring_rst_n {-from [get_ports ring_rst_n]}
  ring_to_core {-from [get_clocks ring_clk] -to [get_clocks clk]}
  core_to_ring {-from [get_clocks clk] -to [get_clocks ring_clk]}'
for mode in func shift; do
  grep -v '^set_false_path' sdc/$mode.sdc > "$tmp/$mode.sdc"
  if ! DB=$db SDC=$tmp/$mode.sdc FILTERS="${filters[$mode]}" OUT=${prefix}_$mode.tsv \
      openroad -no_init -exit flow/exception_ends.tcl > "$tmp/$mode.log" 2>&1; then
    tail -n 20 "$tmp/$mode.log"
    echo "exception_ends: $mode failed" >&2
    exit 1
  fi
  grep -E '^(scan_in|scan_out|rst_n|ring_rst_n|ring_to_core|core_to_ring|functional_inputs|functional_outputs) [0-9]+$' "$tmp/$mode.log" | sed "s/^/$mode /"
done
