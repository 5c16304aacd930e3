#!/usr/bin/env bash
# Formal proofs for the mutants that no testbench run can catch, each against the unmutated RTL
set -euo pipefail

cd "$(dirname "$0")/../.."

out=${FORMAL_DIR:-build/formal}
time_limit=${FORMAL_TIME_LIMIT:-1800}
only=${FORMAL_ONLY:-}

fail() {
  echo "formal: FAIL: $*" >&2
  exit 1
}

for tool in sby yosys yosys-abc yices-smt2 timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
root=$PWD
export TMPDIR=${TMPDIR:-/tmp}

# A mutant is the RTL file with one text replaced and its module renamed NAME_mutant. The text must
# occur exactly once, so that a changed RTL stops the proof instead of proving the RTL against itself.
mutate() {
  python3 - "$@" <<'PY' || exit 1
import sys
source, module, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("formal: FAIL: the mutated text is not in %s exactly once" % source)
text = text.replace(old, new).replace("module %s " % module, "module %s_mutant " % module, 1)
open(target, "w").write(text)
PY
}

# prove NAME READER FILES...: every register starts at 0. READER slang takes hierarchical
# references, verilog takes \$global_clock. The engine is abc pdr with free clocks unless the call
# sets engine, depth or multiclock.
prove() {
  local name=$1 reader=$2
  shift 2
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return
  fi
  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock ${multiclock:-on}"
    if [ -n "${depth:-}" ]; then
      echo "depth $depth"
    fi
    echo
    echo "[engines]"
    echo "${engine:-abc pdr}"
    echo
    echo "[script]"
    if [ "$reader" = slang ]; then
      echo "read_slang ${*##*/} --top $name"
    else
      echo "read -formal ${*##*/}"
    fi
    echo "prep -top $name"
    # With one clock every register steps in every cycle, so a register behind a clock gate would
    # be wrong. Its gate's latch stays in the logic only if such a register does.
    if [ "${multiclock:-on}" = off ]; then
      echo "select -assert-none t:\$dlatch"
    fi
    # the RTL's own read-write assertion speaks of the whole block's schedule, not of these proofs
    echo "chformal -remove a:src=sram_2p_128x64.sv*"
    echo "memory_map"
    echo "opt_clean"
    echo "setundef -zero -init"
    echo "techmap"
    echo "opt -fast"
    echo "setundef -anyseq -undriven"
    echo
    echo "[files]"
    for file in "$@"; do
      echo "$file"
    done
  } > "$out/$name.sby"
  set +e
  timeout "$time_limit" sby -f -d "$out/$name" "$out/$name.sby" > "$out/$name.log" 2>&1
  local status=$?
  set -e
  grep -q 'DONE (PASS' "$out/$name.log" || fail "$name: no PASS from sby (exit $status), see $out/$name.log"
  echo "formal: PASS $name ($(grep -o 'Elapsed clock time.*' "$out/$name.log" | tail -n 1))"
}

rtl=$root/rtl
formal=$root/tests/formal
icg=$root/tb/models/icg_model.v

# cfg_sync: receive with ack_q stuck at 0
mutate rtl/cfg_sync.sv cfg_sync "$out/cfg_sync_mutant.sv" \
  "assign receive = req_core & !ack_q;" "assign receive = req_core;"
prove cfg_sync_receive verilog $rtl/cfg_sync.sv $rtl/sync_2ff.sv $rtl/clock_gate.sv $icg \
  $out/cfg_sync_mutant.sv $formal/cfg_sync_receive.sv

# bank_array: row 0 bank 5 read enable without its reset
mutate rtl/bank_array.sv bank_array "$out/bank_array_mutant.sv" \
"        if (!rst_n) begin
          read_enable_q <= 1'b0;
          write_enable_q <= 1'b0;
        end else begin
          read_enable_q <= 1'b0;
          for (int stream = 0; stream < STREAMS; stream++) begin
            if (request_valid[stream] && request_bank[stream] == 4'(bank)) begin
              read_enable_q <= 1'b1;
            end
          end
          write_enable_q <= write_valid & (write_bank == 4'(bank));
        end" \
"        if (!rst_n && !(row == 0 && bank == 5)) begin
          read_enable_q <= 1'b0;
        end else begin
          read_enable_q <= 1'b0;
          for (int stream = 0; stream < STREAMS; stream++) begin
            if (request_valid[stream] && request_bank[stream] == 4'(bank)) begin
              read_enable_q <= 1'b1;
            end
          end
        end
        if (!rst_n) begin
          write_enable_q <= 1'b0;
        end else begin
          write_enable_q <= write_valid & (write_bank == 4'(bank));
        end"
prove bank_array_read_enable slang $rtl/bank_array.sv $rtl/sram_2p_128x64.sv \
  $formal/fakeregfile_128x64_box.sv $out/bank_array_mutant.sv $formal/bank_array_read_enable.sv

# qf_engine and accum_ctrl: when bank data is taken, and the lane gate
prove engine_reads slang $rtl/qf_engine.sv $rtl/clock_gate.sv $icg $formal/engine_reads.sv
prove accum_reads slang $rtl/accum_ctrl.sv $rtl/clock_gate.sv $icg $formal/accum_reads.sv

# qf_engine: wideband valid pipeline without its reset, next to the unmutated engine
prove engine_wide_shadow slang $rtl/qf_engine.sv $rtl/clock_gate.sv $icg $formal/engine_wide_shadow.sv

# top level: the assumption of engine_wide_shadow, in a bounded run of 18 clk cycles from a core reset
if [ -z "$only" ] || [ "$only" = core_start ]; then
  {
    echo "[options]"
    echo "mode bmc"
    echo "depth 36"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang $(cd rtl && ls *.sv | tr '\n' ' ') fakeregfile_128x64.v icg_model.v --top winchcombe"
    echo "expose w:core_rst_n w:u_seq.engine_start w:u_accum_ctrl.set_written"
    echo "read -formal core_start.sv"
    echo "prep -top core_start"
    echo "chformal -remove a:src=sram_2p_128x64.sv*"
    echo
    echo "[files]"
    ls $rtl/*.sv
    echo $root/models/fakeregfile_128x64.v
    echo $icg
    echo $formal/core_start.sv
  } > "$out/core_start.sby"
  set +e
  timeout "$time_limit" sby -f -d "$out/core_start" "$out/core_start.sby" > "$out/core_start.log" 2>&1
  status=$?
  set -e
  grep -q 'DONE (PASS' "$out/core_start.log" || fail "core_start: no PASS from sby (exit $status), see $out/core_start.log"
  echo "formal: PASS core_start ($(grep -o 'Elapsed clock time.*' "$out/core_start.log" | tail -n 1))"
fi

# qf_engine: every wideband word written in a run before it is read, by induction over clk cycles
engine="smtbmc yices" depth=8 multiclock=off \
  prove engine_wideband slang $rtl/qf_engine.sv $rtl/clock_gate.sv $icg $formal/engine_wideband.sv
