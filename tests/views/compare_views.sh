#!/usr/bin/env bash
# Port slacks from a block's Liberty views against flat timing of its netlist and SPEF, at each corner
# Usage: compare_views.sh VIEW_DIR NAME NETLIST TABLE
set -euo pipefail
# Port names carry brackets, which the shell must not glob.
set -f

cd "$(dirname "$0")/../.."

fail() {
  echo "compare-views: FAIL: $*" >&2
  exit 1
}

[ $# -eq 4 ] || fail "usage: compare_views.sh VIEW_DIR NAME NETLIST TABLE"
view_dir=$1
name=$2
netlist=$3
table=$4
work=$(dirname "$table")/compare_$name
rm -rf "$work"
mkdir -p "$work"
command -v sta > /dev/null || fail "sta not found"
[ -f "$netlist" ] || fail "$netlist not found"
[ -f "$view_dir/$name.spef" ] || fail "$view_dir/$name.spef not found"
for corner in slow typical fast; do
  for view in "$view_dir/${name}_$corner.lib" "$view_dir/${name}_${corner}_min.lib"; do
    [ -f "$view" ] || fail "$view not found"
  done
done

# Ports of every class, with both ends of each bus
ports="ce_valid ce_first ce_last ce_ready
       ce_data[0] ce_data[159] ce_prb[0] ce_prb[8] ce_ant[0] ce_ant[1]
       ce_group[0] ce_group[1] ce_exp[0] ce_exp[3]
       rpt_ready rpt_valid rpt_first rpt_last rpt_data[0] rpt_data[63]
       ring_in_valid ring_in_first ring_in_ready ring_in_data[0] ring_in_data[15]
       ring_out_ready ring_out_valid ring_out_first ring_out_data[0] ring_out_data[15]
       scan_in[0] scan_in[14] scan_in[15] scan_out[0] scan_out[14] scan_out[15]"
ports=$(echo $ports)
# No load, the chip-side load of the sign-off SDCs, and a heavy one
loads="0 5 40"

# Top with one instance of the block, its ports taken from the netlist
python3 - "$netlist" "$work/wrapper.v" "$work/block.txt" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
if module is None:
    sys.exit("no module in " + sys.argv[1])
open(sys.argv[3], "w").write(module.group(1) + "\n")
body = module.group(3)
declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;", body, re.M)
if not declarations:
    sys.exit("no port declaration in " + sys.argv[1])
names = [name for _, _, name in declarations]
with open(sys.argv[2], "w") as out:
    out.write("// top for compare_views.sh, generated from the block netlist's ports\n")
    out.write("module top (%s);\n" % ", ".join(names))
    for direction, width, name in declarations:
        out.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
    out.write("  %s u (%s);\n" % (module.group(1), ", ".join(".%s(%s)" % (n, n) for n in names)))
    out.write("endmodule\n")
PY
block=$(cat "$work/block.txt")

# The three corners run side by side, one sta each.
pids=()
for corner in slow typical fast; do
  (
    for kind in model flat; do
      CORNER=$corner KIND=$kind LIB=$view_dir/${name}_$corner.lib MIN_LIB=$view_dir/${name}_${corner}_min.lib \
        NETLIST=$netlist BLOCK=$block SPEF=$view_dir/$name.spef WRAPPER=$work/wrapper.v PORTS="$ports" LOADS="$loads" \
        OUT=$work/$kind.$corner.txt \
        timeout 1800 sta -no_init -no_splash -exit tests/views/compare_views.tcl > "$work/$kind.$corner.log" 2>&1 || \
        { echo "$kind timing at $corner failed, see $work/$kind.$corner.log" > "$work/$kind.$corner.failed"; exit 1; }
    done
  ) &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || fail "$(cat "$work"/*.failed)"

# Table and verdict
# A row fails when the view's slack is more than 1 ps above the flat slack,
# or when either side has no path.
python3 - "$work" "$table" $ports <<'PY' || fail "views of $name are optimistic or incomplete, see $table"
import sys
work, table, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
rows, failures = [], 0
for corner in ("slow", "typical", "fast"):
    slacks = {}
    for kind in ("model", "flat"):
        slacks[kind] = {}
        for line in open("%s/%s.%s.txt" % (work, kind, corner)):
            fields = line.split()
            if len(fields) != 4 or fields[0] != corner:
                sys.exit("unparsed line in %s.%s.txt: %s" % (kind, corner, line.rstrip()))
            slacks[kind]["/".join(fields[:3])] = fields[3]
    keys = ["%s/%s/%s" % (corner, port, check) for port in ports for check in ("setup", "hold")]
    keys = list(dict.fromkeys(keys + list(slacks["model"]) + list(slacks["flat"])))
    for key in keys:
        view, flat = slacks["model"].get(key, "none"), slacks["flat"].get(key, "none")
        if "none" in (view, flat):
            rows.append("%-36s %8s %8s %6s  MISSING" % (key, view, flat, "-"))
            failures += 1
            continue
        difference = float(view) - float(flat)
        verdict = "OPTIMISTIC" if difference > 1.0 else "ok"
        failures += verdict != "ok"
        rows.append("%-36s %8.1f %8.1f %6.1f  %s" % (key, float(view), float(flat), difference, verdict))
with open(table, "w") as out:
    out.write("# corner/port/check, slack from the view, slack flat, view minus flat (ps); "
              "generated by tests/views/compare_views.sh\n")
    out.write("\n".join(rows) + "\n")
print(open(table).read(), end="")
print("compare-views: %d rows, %d failed" % (len(rows), failures))
sys.exit(1 if failures else 0)
PY
echo "compare-views: PASS: $name"
