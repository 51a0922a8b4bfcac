#!/bin/bash
# Ingest and averager unit test

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/ingest_avg
vectors=$work/vectors
cases="basic framing standby long interval"

mkdir -p "$work"
cd "$root"

echo "Generating vectors"
if ! python3 tests/unit/ingest_avg/ingest_avg_ref.py --out "$vectors" $cases; then
  echo "0 passed, 1 failed"
  exit 1
fi

# The clock gates use the kit's cell models
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "sky130_fd_sc_hd cell models not found under \$PDK_ROOT"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "Building the testbench"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module ingest_avg_tb --Mdir "$work/obj" -o ingest_avg_tb \
    tests/unit/ingest_avg/ingest_avg_tb.sv \
    rtl/trk_ingest.sv rtl/trk_ingest_regs.sv rtl/trk_clock_gate.sv \
    rtl/trk_avg.sv rtl/trk_avg_lane.sv rtl/trk_reset_fall.sv rtl/trk_sram_512x32.sv \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for name in $cases; do
  echo "Running $name"
  log=$work/$name.log
  "$work/obj/ingest_avg_tb" +dir="$vectors" +case="$name" > "$log" 2>&1
  cat "$log"
  if [ "$(grep -c "^PASS $name" "$log")" = 1 ] && ! grep -q "^FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
