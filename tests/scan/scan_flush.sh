#!/usr/bin/env bash
# Scan shift simulation of the placed netlist, one verdict line per chain
set -euo pipefail

cd "$(dirname "$0")/../.."

out=${SCAN_DIR:-build/scan}
database=${SCAN_DATABASE:-build/flow/4_place.odb}
chains=${SCAN_CHAINS:-build/flow/chains.txt}
netlist=${SCAN_NETLIST:-}
jobs=${SCAN_JOBS:-4}
time_limit=${SCAN_TIME_LIMIT:-600}
kit=${FLOW_HOME:-}/platforms/asap7/lib/NLDM

fail() {
  echo "scan-flush: FAIL: $*" >&2
  exit 1
}

# A generated file is replaced only when its content changes, so that an
# unchanged netlist is not compiled again.
replace_if_changed() {
  if cmp -s "$1.new" "$1"; then
    rm "$1.new"
  else
    mv "$1.new" "$1"
  fi
}

# Tools and inputs
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$kit" ] || fail "no ASAP7 Liberty under \$FLOW_HOME"
[ -f "$chains" ] || fail "$chains not found"
[ -f models/fakeregfile_128x64.v ] || fail "models/fakeregfile_128x64.v not found"
mkdir -p "$out"

# Netlist
if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "$database not found"
  netlist=$out/winchcombe.v
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist.new" > "$out/write_netlist.tcl"
  openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "write_verilog failed, see $out/write_netlist.log"
  [ -s "$netlist.new" ] || fail "write_verilog wrote nothing, see $out/write_netlist.log"
  replace_if_changed "$netlist"
fi
[ -s "$netlist" ] || fail "$netlist not found or empty"

# Chain lengths
# Positions must run from 0 without a gap in every chain, so that the count is the length.
lengths=$(awk '
  /^#/ || NF == 0 { next }
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1; exit }
  $2 != count[$1] + 0 { print "chain " $1 " position " $2 " out of order at line " NR > "/dev/stderr"; bad = 1; exit }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in count)) { print "chain " chain " missing" > "/dev/stderr"; exit 1 }
      printf "+length%d=%d ", chain, count[chain]
    }
    for (chain in count) if (chain + 0 >= 16) { print "unexpected chain " chain > "/dev/stderr"; exit 1 }
  }' "$chains") || fail "bad chain list $chains"

# Cell models
# read_liberty leaves out the clock gate, and tap, fill and decap cells have
# no Liberty at all, so those are written here.
masters=$(awk '$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $1 !~ /^(module|input|output|inout|wire|assign|endmodule)$/ && /\(/ { print $1 }' "$netlist" | sort -u)
[ -n "$masters" ] || fail "no cells found in $netlist"

(
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      for file in "$kit"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
        [ -f "$file" ] || { echo "missing Liberty for $group $vt" >&2; exit 1; }
        echo "read_liberty -ignore_miss_func $file"
      done
    done
  done
  echo "write_verilog -noattr $out/cells.v.new"
) > "$out/cells.ys" || fail "Liberty files missing"
TMPDIR=/tmp yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || fail "read_liberty failed, see $out/cells.log"
replace_if_changed "$out/cells.v"

: > "$out/cells_extra.v.new"
for master in $masters; do
  case $master in
    ICG*)
      cat >> "$out/cells_extra.v.new" <<EOF
module $master (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
      ;;
    TAPCELL* | FILLER* | DECAP*)
      printf 'module %s;\nendmodule\n' "$master" >> "$out/cells_extra.v.new"
      ;;
  esac
done
replace_if_changed "$out/cells_extra.v"

defined=$(cat "$out/cells.v" "$out/cells_extra.v" models/fakeregfile_128x64.v | awk '$1 == "module" { sub(/[ (;].*/, "", $2); print $2 }' | sort -u)
missing=$(comm -23 <(echo "$masters" | grep -vx winchcombe) <(echo "$defined"))
[ -z "$missing" ] || fail "no model for: $(echo $missing)"

# Build
# The netlist's C++ took seven minutes to compile at the default -Os and
# 40 s at -O0, while the shift itself runs in under a second.
sources=(tests/scan/scan_flush_tb.sv "$netlist" "$out/cells.v" "$out/cells_extra.v" models/fakeregfile_128x64.v)
echo "${sources[*]}" > "$out/sources.txt.new"
replace_if_changed "$out/sources.txt"
binary=$out/obj/Vscan_flush_tb
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" "$out/sources.txt" -newer "$binary")" ]; then
  rm -rf "$out/obj"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_flush_tb -Mdir "$out/obj" "${sources[@]}" > "$out/verilator.log" 2>&1 ||
    fail "Verilator build failed, see $out/verilator.log"
fi

# Shift
set +e
timeout "$time_limit" "$binary" $lengths > "$out/flush.log" 2>&1
status=$?
set -e
grep '^chain ' "$out/flush.log" || true
[ $status -ne 124 ] || fail "simulation did not finish in $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $out/flush.log"
[ "$(grep -c '^chain .* PASS$' "$out/flush.log")" -eq 16 ] || fail "not every chain passed, see $out/flush.log"
grep -q '^SCAN FLUSH PASS' "$out/flush.log" || fail "no pass line in $out/flush.log"
grep '^SCAN FLUSH PASS' "$out/flush.log"
