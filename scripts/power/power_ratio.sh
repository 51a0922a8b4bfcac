#!/usr/bin/env bash
# Idle-to-full standard-cell power at the cruise rate

set -u
cd "$(dirname "$0")/../.."

limit_pct=15
period_ns=11.574
scope=trk_power/bench/dut

fail() {
  echo "FAIL power_ratio: $*"
  exit 1
}

if [ $# -lt 2 ]; then
  echo "usage: $0 DESIGN SDC [SPEF]   (DESIGN is a database or a Verilog netlist)" >&2
  fail "missing arguments"
fi
design=$1
sdc=$2
spef=${3:-}
work=${POWER_WORK:-build/stachecks/power}
[ -f "$design" ] || fail "no design $design"
[ -f "$sdc" ] || fail "no SDC $sdc"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
mkdir -p "$work"
rm -f "$work"/*.vcd "$work"/*.log
start=$(date +%s)

# Write the netlist that the simulation runs
netlist=$work/trk.v
if [ "${design##*.}" = "v" ]; then
  cp "$design" "$netlist"
else
  echo "power_ratio: writing the netlist of $design"
  POWER_DESIGN=$design POWER_NETLIST=$netlist \
    openroad -exit -no_init -no_splash scripts/power/power_netlist.tcl > "$work/netlist.log" 2>&1 \
    || fail "could not write the netlist, see $work/netlist.log"
fi
grep -q "^module trk" "$netlist" || fail "$netlist has no module trk"

# Build the kit's cell models from its Liberty
# The kit's Verilog flop models hold their outputs' delay in a UDP instance delay,
# which Verilator ignores, so zero-delay races through the clock muxes and gates
# corrupt them. The Liberty functions give flops that update at the end of their
# time step. The Liberty has no function for the clock gates, whose models are the
# project's own.
echo "power_ratio: building cell models from the kit's Liberty"
yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "could not build the cell models, see $work/cells.log"
missing=$(comm -23 <(grep -oE "^ *sky130_fd_sc_hd__[a-z0-9_]+ " "$netlist" | tr -d ' ' | sort -u) \
  <(grep -ohE "^module sky130_fd_sc_hd__[a-z0-9_]+" "$work/cells.v" scripts/power/trk_power_cells.sv | sed 's/^module //' | sort -u))
[ -z "$missing" ] || fail "no model for $(echo $missing | tr '\n' ' ')"

# Keep the models' inner nets out of the dump
# Only the cell pins are read back, and the inner nets would double the dump and
# the time that it takes.
{
  echo '`verilator_config'
  awk '/^module / { delete ports }
    /^  (input|output) / { name = $NF; sub(/;$/, "", name); ports[name] = 1 }
    /^  (wire|reg) / { name = $NF; sub(/;$/, "", name)
      if (!(name in ports)) printf "tracing_off -file \"*/cells.v\" -lines %d\n", NR }' "$work/cells.v"
} > "$work/cells.vlt"

# Build the testbench on the netlist
# The synthesized cells' names begin with an underscore, which Verilator leaves out
# of the dump unless told. The C++ is compiled without optimization, which saves
# more build time than the short runs lose.
echo "power_ratio: building the testbench on $netlist, log in $work/build.log"
verilator --binary --timing --trace --trace-underscore -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module trk_power -Mdir "$work/obj" -o trk_power \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  scripts/power/trace.vlt "$work/cells.vlt" scripts/power/trk_power.sv scripts/power/trk_power_cells.sv \
  tb/trk_tb.sv "$netlist" tb/models/*.sv "$work/cells.v" > "$work/build.log" 2>&1 \
  || fail "the build failed, see $work/build.log"

# Read a figure that a run printed
figure() {
  sed -nE "s/^FIGURE $1 ([0-9]+)$/\1/p" "$2" | tail -n 1
}

# Run the bench and require its pass
run_bench() {
  local log=$1
  shift
  "$work/obj/trk_power" "$@" +period_ns=$period_ns > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    fail "the netlist run $* failed, see $log"
  fi
}

# Dump each run's activity over its window
# A first run finds the window that the bench reports. The second dumps from the
# window's start, must report the same window, and its dump is cut at the end.
for test in workload idle; do
  case $test in
    workload) window=sustained ;;
    idle) window=idle ;;
  esac
  echo "power_ratio: $test run on the netlist to find its window"
  run_bench "$work/$test.window.log" +test=$test
  from_ns=$(figure ${window}_from_ns "$work/$test.window.log")
  to_ns=$(figure ${window}_to_ns "$work/$test.window.log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] && [ "$to_ns" -gt "$from_ns" ] \
    || fail "the $test run printed no ${window}_from_ns and ${window}_to_ns window"
  echo "power_ratio: $test window $from_ns to $to_ns ns, dumping it"
  run_bench "$work/$test.log" +test=$test +dump="$work/$test.vcd" +dump_from_ns=$from_ns
  [ "$(figure ${window}_from_ns "$work/$test.log")" = "$from_ns" ] \
    && [ "$(figure ${window}_to_ns "$work/$test.log")" = "$to_ns" ] \
    || fail "the $test run with the dump reported another window"
  python3 scripts/power/vcd_window.py "$work/$test.vcd" "$from_ns" "$to_ns" || fail "could not cut the $test dump"
done

# Measure the standard-cell power of each window at the typical corner
declare -A power
for test in workload idle; do
  log=$work/$test.power.log
  echo "power_ratio: $test power, log in $log"
  STA_ODB=$design STA_SDC=$sdc STA_CORNER=tt_025C_1v80 STA_SPEF=$spef STA_WORK=$work \
    POWER_VCD=$work/$test.vcd POWER_SCOPE=$scope \
    timeout 1800 openroad -exit -no_init -no_splash -threads 2 scripts/power/power_activity.tcl > "$log" 2>&1
  status=$?
  grep -E "^power_activity: (parasitics|clocks|vcd|[0-9]+ clock)" "$log" | sed 's/^/  /'
  value=$(sed -nE 's/^POWER standard_cells_mw ([0-9.]+) .*/\1/p' "$log")
  if [ $status -ne 0 ] || [ -z "$value" ]; then
    grep -E "^(FAIL|Error)" "$log" | sed 's/^/  /'
    fail "no $test power, see $log"
  fi
  power[$test]=$value
  echo "power_ratio: $test standard cells $value mW"
done

ratio=$(echo "scale=6; 100 * ${power[idle]} / ${power[workload]}" | bc)
verdict=$(echo "$ratio <= $limit_pct" | bc)
echo "power_ratio: took $(( $(date +%s) - start )) s"
if [ "$verdict" = 1 ]; then
  printf "PASS power_ratio: idle %.4f mW over full %.4f mW is %.2f%%, limit %d%%\n" \
    "${power[idle]}" "${power[workload]}" "$ratio" $limit_pct
  exit 0
fi
printf "FAIL power_ratio: idle %.4f mW over full %.4f mW is %.2f%%, limit %d%%\n" \
  "${power[idle]}" "${power[workload]}" "$ratio" $limit_pct
exit 1
