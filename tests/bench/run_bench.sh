#!/usr/bin/env bash
# Build and run the top-level testbench

set -u
cd "$(dirname "$0")/../.."

build=build/bench
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
tests=(workload idle config leakage framing dense surfaces_search gaps switch resets reset_min fifo_full
       long_average core_reset_host host_reset_core core_reset_macros core_reset_pending host_reset_pause)
if [ $# -gt 0 ]; then
  tests=("$@")
fi
mkdir -p "$build"

# Build the bench with the RTL, the macro models and the two kit cells in the RTL.
# TRK_PROBES adds the bench's checks inside the design, which its sign-off build leaves out.
echo "building trk_tb"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DTRK_PROBES \
     --top-module trk_tb -Mdir "$build/obj" -o trk_tb \
     tb/trk_tb.sv rtl/*.sv tb/models/*.sv \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# Run each test; a run passes when its last line of its own is BENCH PASS
passed=0
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  "$build/obj/trk_tb" +test="$test" +period_ns=11.574 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    passed=$((passed + 1))
    printf "PASS %-18s %6.1f s\n" "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-18s %6.1f s  %s\n" "$test" "$seconds" "$(grep -m 1 -E 'ERROR|%Error|BENCH FAIL' "$log")"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "all runs took %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
