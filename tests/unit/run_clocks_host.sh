#!/usr/bin/env bash
# Clock unit and report FIFO unit tests
#
# Usage: tests/unit/run_clocks_host.sh [--mutants] [seed ...]
# With --mutants, each bench is also run on altered copies of the RTL, and
# every altered copy must fail.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/clocks_host/unit
mutants=0
seeds=()
for arg in "$@"; do
  case $arg in
    --mutants) mutants=1 ;;
    *) seeds+=("$arg") ;;
  esac
done
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

passed=0
failed=0

# Refuse to run without the tools and the cell models
for tool in iverilog vvp verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "FAIL: sky130_fd_sc_hd cell models not found under \$PDK_ROOT"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$out"

clocks_sources() {
  local rtl=$1
  echo "$cells/primitives.v $cells/sky130_fd_sc_hd.v $rtl/trk_sync.sv $rtl/trk_reset_sync.sv $rtl/trk_reset_follow.sv $rtl/trk_reset_catch.sv" \
       "$rtl/trk_clock_mux.sv $rtl/trk_clock_gate.sv $rtl/trk_clocks.sv" \
       "$root/tests/unit/clocks/tb_clocks.sv"
}

host_sources() {
  local rtl=$1
  echo "$cells/primitives.v $cells/sky130_fd_sc_hd.v $rtl/trk_sync.sv $rtl/trk_reset_sync.sv $rtl/trk_reset_follow.sv $rtl/trk_reset_catch.sv" \
       "$rtl/trk_clock_gate.sv $rtl/trk_host.sv $root/tests/unit/host/tb_host.sv"
}

sram_sources() {
  local rtl=$1
  echo "$rtl/trk_sram_512x32.sv $rtl/trk_sram_256x32.sv $root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
       "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv $root/tests/unit/sram/tb_sram.sv"
}

# Compile one bench into DIR; print nothing on success
compile() {
  local bench=$1 rtl=$2 dir=$3
  mkdir -p "$dir"
  # shellcheck disable=SC2046
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$dir/tb.vvp" $(${bench}_sources "$rtl") \
    -s "tb_$bench" > "$dir/compile.log" 2>&1
}

# Run one compiled bench; succeed only on a closing line with no failure
run() {
  local dir=$1 seed=$2
  timeout 600 vvp -n "$dir/tb.vvp" +seed="$seed" > "$dir/seed$seed.log" 2>&1
  tail -n 3 "$dir/seed$seed.log" | grep -Eq '^[0-9]+ passed, 0 failed$'
}

# Run every bench on the RTL
for bench in clocks host; do
  dir=$out/$bench
  echo "compiling $bench"
  if ! compile $bench "$root/rtl" "$dir"; then
    echo "FAIL $bench: compile error, see $dir/compile.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in "${seeds[@]}"; do
    if run "$dir" "$seed"; then
      echo "pass $bench seed $seed: $(grep -E 'passed, [0-9]+ failed' "$dir/seed$seed.log")"
      passed=$((passed + 1))
    else
      echo "FAIL $bench seed $seed, see $dir/seed$seed.log"
      grep '^FAIL' "$dir/seed$seed.log" | head -n 5
      failed=$((failed + 1))
    fi
  done
done

# Run the SRAM models on both simulators: four-state on Icarus, two-state on Verilator
dir=$out/sram
echo "compiling sram"
if compile sram "$root/rtl" "$dir" \
   && timeout 300 vvp -n "$dir/tb.vvp" +four_state > "$dir/icarus.log" 2>&1 \
   && tail -n 3 "$dir/icarus.log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
  echo "pass sram on Icarus: $(grep -E 'passed, [0-9]+ failed' "$dir/icarus.log")"
  passed=$((passed + 1))
else
  echo "FAIL sram on Icarus, see $dir"
  failed=$((failed + 1))
fi
# shellcheck disable=SC2046
if verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-PINCONNECTEMPTY \
     --Mdir "$dir/verilator" --top-module tb_sram -o tb_sram $(sram_sources "$root/rtl") \
     > "$dir/verilator_build.log" 2>&1 \
   && timeout 300 "$dir/verilator/tb_sram" > "$dir/verilator.log" 2>&1 \
   && grep -Eq '^[0-9]+ passed, 0 failed$' "$dir/verilator.log"; then
  echo "pass sram on Verilator: $(grep -E 'passed, [0-9]+ failed' "$dir/verilator.log")"
  passed=$((passed + 1))
else
  echo "FAIL sram on Verilator, see $dir"
  failed=$((failed + 1))
fi

# Altered copies: bench, file, text to replace, replacement
mutant_list=(
  "clocks|trk_clocks.sv|always_ff @(negedge clk_hi) begin|always_ff @(posedge clk_hi) begin"
  "clocks|trk_clocks.sv|assign en_lo_holds = en_lo_token_q ^ en_lo_token_seen;|assign en_lo_holds = 1'b1;"
  "clocks|trk_clocks.sv|always_ff @(negedge clk_lo) begin|always_ff @(negedge clk_lo or negedge rst_lo_n) if (!rst_lo_n) en_lo_q <= 1'b0; else begin"
  "clocks|trk_clocks.sv|    .rst_n (1'b1),\n    .d     (en_lo_q),|    .rst_n (core_rst_n),\n    .d     (en_lo_q),"
  "clocks|trk_clocks.sv|    .test_enable (scan_mode),\n    .gclk        (clk_det)|    .test_enable (1'b0),\n    .gclk        (clk_det)"
  "clocks|trk_clocks.sv|    .rst_n      (rst_host_n),\n    .follow_n   (fifo_caught_n),|    .rst_n      (rst_host_n),\n    .follow_n   (1'b1),"
  "clocks|trk_reset_catch.sv|catch_q <= catch_a;|catch_q <= 1'b1;"
  "host|trk_host.sv|assign wr_space = 5'd16 - (wr_ptr - rd_ptr_wr);|assign wr_space = 5'd17 - (wr_ptr - rd_ptr_wr);"
  "host|trk_host.sv|    end else if (host_ready) begin\n      host_valid <= 1'b0;|    end else begin\n      host_valid <= 1'b0;"
  "host|trk_host.sv|assign lost = ready_q & ~wr_ready & held_q;|assign lost = 1'b0;"
  "host|trk_host.sv|assign wr_ready = wr_open;|assign wr_ready = 1'b1;"
  "host|trk_host.sv|      free_ptr <= '0;\n      rd_gray  <= '0;|      rd_gray  <= '0;"
  "host|trk_host.sv|      pub_gray <= pub_ptr_next ^ (pub_ptr_next >> 1);|      pub_gray <= pub_ptr_next;"
)

if [ $mutants -eq 1 ]; then
  number=0
  for entry in "${mutant_list[@]}"; do
    number=$((number + 1))
    IFS='|' read -r bench file old new <<< "$entry"
    dir=$out/mutant$number
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$root"/rtl/trk_sync.sv "$root"/rtl/trk_reset_sync.sv "$root"/rtl/trk_reset_follow.sv "$root"/rtl/trk_reset_catch.sv "$root"/rtl/trk_clock_mux.sv \
       "$root"/rtl/trk_clock_gate.sv "$root"/rtl/trk_clocks.sv "$root"/rtl/trk_host.sv "$dir/rtl/"
    # Apply the change, which must match exactly once. \n stands for a line break,
    # and \x7c for the bar that separates the fields.
    if ! python3 - "$dir/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = (arg.replace("\\n", "\n").replace("\\x7c", "|") for arg in sys.argv[1:4])
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
    then
      echo "FAIL mutant $number ($bench): its text is not in $file"
      failed=$((failed + 1))
      continue
    fi
    if ! compile "$bench" "$dir/rtl" "$dir"; then
      echo "FAIL mutant $number ($bench): compile error, see $dir/compile.log"
      failed=$((failed + 1))
      continue
    fi
    if run "$dir" "${seeds[0]}"; then
      echo "FAIL mutant $number ($bench) passed the bench"
      failed=$((failed + 1))
    elif tail -n 3 "$dir/seed${seeds[0]}.log" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$'; then
      echo "pass mutant $number ($bench) caught: $(grep '^FAIL' "$dir/seed${seeds[0]}.log" | head -n 1)"
      passed=$((passed + 1))
    else
      echo "FAIL mutant $number ($bench): the bench did not finish, see $dir/seed${seeds[0]}.log"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
