#!/usr/bin/env bash
# Unit tests of trk_loops and trk_report
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/loops_report
mkdir -p "$out"

passed=0
failed=0

# Count one result line of a bench, or a failure if it has none
tally() {
  local log=$1
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "run_loops_report: no result line in $log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

for tool in verilator python3 yosys; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_loops_report: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# The clock gates are kit cells: their blackboxes serve lint, their Liberty
# synthesis and their models simulation
kit=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd
for file in verilog/primitives.v verilog/sky130_fd_sc_hd.v verilog/sky130_fd_sc_hd__blackbox.v lib/sky130_fd_sc_hd__tt_025C_1v80.lib; do
  if [ ! -f "$kit/$file" ]; then
    echo "run_loops_report: $kit/$file not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
printf '`verilator_config\nlint_off -file "*/sky130_fd_sc_hd__blackbox.v"\n' > "$out/kit.vlt"

# Lint the RTL
echo "run_loops_report: lint"
lint() {
  verilator --lint-only -Wall --quiet --timescale 1ns/1ps --top-module "$1" "$out/kit.vlt" \
    "rtl/$1.sv" rtl/trk_clock_gate.sv "$kit/verilog/sky130_fd_sc_hd__blackbox.v"
}
if lint trk_loops && lint trk_report; then
  passed=$((passed + 1))
else
  echo "run_loops_report: lint FAILED"
  failed=$((failed + 1))
fi

# Synthesize each unit and fail on any latch
for unit in trk_loops trk_report; do
  echo "run_loops_report: synthesize $unit"
  if yosys -q -l "$out/synth_$unit.log" -p "read_liberty -lib $kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; read_slang rtl/$unit.sv rtl/trk_clock_gate.sv --top $unit; synth -top $unit; select -assert-none t:\$dlatch t:\$_DLATCH* t:\$latch; stat" >/dev/null; then
    passed=$((passed + 1))
  else
    echo "run_loops_report: synthesis of $unit FAILED, see $out/synth_$unit.log"
    failed=$((failed + 1))
  fi
done

# Loops against the Python reference
echo "run_loops_report: loops reference"
if python3 tests/unit/loops_report/loops_ref.py "$out/loops.hex" 3000 1 &&
   verilator --binary --timing --top-module trk_loops_tb -Mdir "$out/obj_loops" -j 2 \
     --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
     tests/unit/loops_report/trk_loops_tb.sv rtl/trk_loops.sv rtl/trk_clock_gate.sv \
     "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" >"$out/build_loops.log" 2>&1; then
  "$out/obj_loops/Vtrk_loops_tb" | tee "$out/loops.log" | grep -v '^- '
  tally "$out/loops.log"
else
  echo "run_loops_report: loops build FAILED, see $out/build_loops.log"
  failed=$((failed + 1))
fi

# Report unit against reports, answers and a FIFO stand-in
echo "run_loops_report: report unit"
if verilator --binary --timing --top-module trk_report_tb -Mdir "$out/obj_report" -j 2 \
     --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
     tests/unit/loops_report/trk_report_tb.sv rtl/trk_report.sv rtl/trk_clock_gate.sv \
     "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" >"$out/build_report.log" 2>&1; then
  "$out/obj_report/Vtrk_report_tb" | tee "$out/report.log" | grep -v '^- '
  tally "$out/report.log"
else
  echo "run_loops_report: report build FAILED, see $out/build_report.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
