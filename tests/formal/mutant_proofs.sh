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
# references, verilog takes \$global_clock, and mixed reads the last file as verilog and the rest
# with slang. The engine is abc pdr with free clocks unless the call sets engine, depth or
# multiclock. Undriven bits are free unless undriven=zero. top names another top module, and
# registers="MODE MODULE KIND" passes the design through shared_registers.py.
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
    local files=("${@##*/}")
    if [ "$reader" = slang ]; then
      echo "read_slang ${files[*]} --top ${top:-$name}"
    elif [ "$reader" = mixed ]; then
      echo "read_slang ${files[*]:0:$#-1}"
      echo "read -formal ${files[$#-1]}"
    else
      echo "read -formal ${files[*]}"
    fi
    echo "prep -top ${top:-$name}"
    # With one clock every register steps in every cycle, so a register behind a clock gate would
    # be wrong. Its gate's latch stays in the logic only if such a register does.
    if [ "${multiclock:-on}" = off ]; then
      echo "select -assert-none t:\$dlatch"
    fi
    # the RTL's own read-write assertion speaks of the whole block's schedule, not of these proofs
    echo "chformal -remove a:src=sram_2p_128x64.sv*"
    echo "memory_map"
    if [ -n "${registers:-}" ]; then
      echo "opt -fast"
      echo "write_rtlil shared_in.il"
      echo "exec -expect-return 0 -- python3 shared_registers.py shared_in.il shared_out.il $registers"
      echo "design -reset"
      echo "read_rtlil shared_out.il"
      echo "hierarchy -top ${top:-$name}"
    fi
    echo "opt_clean"
    echo "setundef -zero -init"
    echo "techmap"
    echo "opt -fast"
    echo "setundef -${undriven:-anyseq} -undriven"
    echo
    echo "[files]"
    for file in "$@"; do
      echo "$file"
    done
    if [ -n "${registers:-}" ]; then
      echo "$formal/shared_registers.py"
    fi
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
prove cfg_sync_receive verilog $rtl/cfg_sync.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/clock_gate.sv $icg \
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

# qf_engine: lane clock gate always open, beside the unmutated engine. The first proof shows that
# the registers outside the lane pipeline agree, and the second then shares them.
mutate rtl/qf_engine.sv qf_engine "$out/qf_engine_lane_mutant.sv" \
  "    .enable(lane_clock_on)," "    .enable(1'b1),"
lane_files="$rtl/qf_engine.sv $out/qf_engine_lane_mutant.sv $rtl/clock_gate.sv $icg $formal/engine_lane_pair.sv"
engine="abc &get; &lcorr; &put; pdr" undriven=zero top=engine_lane_gate \
  registers="check engine_lane_pair lane" \
  prove engine_lane_registers mixed $lane_files $formal/engine_lane_gate.sv
engine="smtbmc yices" depth=3 undriven=zero registers="share engine_lane_pair lane" \
  prove engine_lane_gate mixed $lane_files $formal/engine_lane_gate.sv

# select_unit: res_re and res_im matter only under res_valid
engine="abc scorr; pdr" undriven=zero \
  prove select_results slang $rtl/select_unit.sv $rtl/clock_gate.sv $icg $formal/select_results.sv

# top level: res_re and res_im run from the engine to the select unit and nowhere else
if [ -z "$only" ] || [ "$only" = result_fanout ]; then
  yosys -q -l "$out/result_fanout.log" -p "
    read_slang $(ls $rtl/*.sv | tr '\n' ' ') $root/models/fakeregfile_128x64.v $icg --top winchcombe \
      --blackboxed-module qf_engine --blackboxed-module select_unit
    hierarchy -top winchcombe
    proc
    opt_clean -purge
    select -set results c:u_engine %co1:+[res_re,res_im] w:* %i
    select -assert-count 2 @results
    select -assert-none @results x:* %i
    select -assert-count 1 @results %ci1 @results %d
    select -assert-count 1 @results %ci1 @results %d c:u_engine %i
    select -assert-count 1 @results %co1 @results %d
    select -assert-count 1 @results %co1 @results %d c:u_select %i" > /dev/null 2>&1 \
    || fail "result_fanout: see $out/result_fanout.log"
  echo "formal: PASS result_fanout"
fi

# qf_engine: wideband valid pipeline without its reset, beside the unmutated engine. The first proof
# shows that the registers outside its cone agree, and the second then shares them.
mutate rtl/qf_engine.sv qf_engine "$out/qf_engine_wide_mutant.sv" \
"    if (!rst_n) begin
      w_valid <= '0;
      w6_last <= 1'b0;
    end else begin
      w_valid <= {w_valid[4:1], wide_issue};
      w6_last <= w_valid[5] && w_last[5];
    end" \
"    w_valid <= {w_valid[4:1], wide_issue};
    if (!rst_n) begin
      w6_last <= 1'b0;
    end else begin
      w6_last <= w_valid[5] && w_last[5];
    end"
wide_files="$rtl/qf_engine.sv $out/qf_engine_wide_mutant.sv $rtl/clock_gate.sv $icg $formal/engine_wide_valid.sv"
engine="abc &get; &scorr; &put; pdr" undriven=zero top=engine_wide_valid \
  registers="check engine_wide_valid wide" prove engine_wide_registers slang $wide_files
undriven=zero registers="share engine_wide_valid wide" prove engine_wide_valid slang $wide_files

# top level: the assumption of engine_wide_valid, by induction over 12 clk cycles
if [ -z "$only" ] || [ "$only" = core_start ]; then
  {
    echo "[options]"
    echo "mode prove"
    echo "depth 24"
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
