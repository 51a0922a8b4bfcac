#!/usr/bin/env bash
# Tracker unit tests
#
# Usage: tests/unit/run_tracker.sh [--mutants] [seed ...]
# Each seed generates pairs from the reference model and runs the tracker
# bench on them. With --mutants, the bench also runs on altered copies of the
# RTL, and every altered copy must fail.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tracker/unit
bench=$root/tests/unit/tracker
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

# Refuse to run without the tools and the memory model
for tool in verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
memory=("$root/rtl/trk_sram_256x32.sv" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
        "$root/rtl/trk_reset_fall.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in "${memory[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$out"

# Print the closing line of a bench log
closing() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

tracker_files=(trk_tracker.sv trk_tracker_lane.sv trk_tracker_mul.sv trk_tracker_recip.sv)

# Compile the tracker bench from the RTL in RTL_DIR into DIR
compile() {
  local rtl=$1 dir=$2
  local sources=()
  local name
  for name in "${tracker_files[@]}"; do
    sources+=("$rtl/$name")
  done
  mkdir -p "$dir"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_tracker \
    -Mdir "$dir/obj" "${sources[@]}" "${memory[@]}" "$bench/tb_tracker.sv" > "$dir/compile.log" 2>&1
}

# Generate the vectors of one seed
generate() {
  local seed=$1
  python3 "$bench/gen_vectors.py" --seed "$seed" --out "$out/seed$seed" > "$out/seed$seed.gen.log" 2>&1
}

# Run a compiled bench on one seed; succeed only on a closing line with no failure
run() {
  local dir=$1 seed=$2
  timeout 300 "$dir/obj/Vtb_tracker" +verilator+quiet +stim="$out/seed$seed/stim.hex" \
    +expected="$out/seed$seed/expect.hex" > "$dir/seed$seed.log" 2>&1
  closing "$dir/seed$seed.log" | grep -Eq '^[0-9]+ passed, 0 failed$'
}

# Multiplier bench
echo "compiling multiplier bench"
mkdir -p "$out/mul"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tracker_mul \
     -Mdir "$out/mul/obj" "$root/rtl/trk_tracker_mul.sv" "$bench/tb_tracker_mul.sv" \
     > "$out/mul/compile.log" 2>&1; then
  echo "FAIL multiplier: compile error, see $out/mul/compile.log"
  failed=$((failed + 1))
elif timeout 300 "$out/mul/obj/Vtb_tracker_mul" +verilator+quiet > "$out/mul/run.log" 2>&1 \
     && closing "$out/mul/run.log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
  echo "pass multiplier: $(closing "$out/mul/run.log")"
  passed=$((passed + 1))
else
  echo "FAIL multiplier, see $out/mul/run.log"
  grep '^FAIL' "$out/mul/run.log" | head -n 5
  failed=$((failed + 1))
fi

# Tracker bench on every seed
for seed in "${seeds[@]}"; do
  echo "generating seed $seed"
  if ! generate "$seed"; then
    echo "FAIL seed $seed: generator error, see $out/seed$seed.gen.log"
    failed=$((failed + 1))
    continue
  fi
  head -n 1 "$out/seed$seed.gen.log"
done
echo "compiling tracker bench"
if ! compile "$root/rtl" "$out/rtl"; then
  echo "FAIL tracker: compile error, see $out/rtl/compile.log"
  failed=$((failed + 1))
else
  for seed in "${seeds[@]}"; do
    [ -f "$out/seed$seed/expect.hex" ] || continue
    if run "$out/rtl" "$seed"; then
      echo "pass tracker seed $seed: $(closing "$out/rtl/seed$seed.log")"
      grep -E '^(longest|earliest|read-backs)' "$out/rtl/seed$seed.log" | sed 's/^/  /'
      passed=$((passed + 1))
    else
      echo "FAIL tracker seed $seed, see $out/rtl/seed$seed.log"
      grep '^FAIL' "$out/rtl/seed$seed.log" | head -n 5
      failed=$((failed + 1))
    fi
  done
fi

# Altered copies: file, text to replace, replacement, separated by @
mutant_list=(
  "trk_tracker_lane.sv@(low_q <= gate)@(low_q < gate)"
  "trk_tracker_lane.sv@(best_sum > 17'h10000)@(best_sum >= 17'h10000)"
  "trk_tracker_lane.sv@(low_q < best_now)@(low_q <= best_now)"
  "trk_tracker.sv@| (compare_range == cand_range & ~compare_dir & cand_dir);@;"
  "trk_tracker.sv@        end else if (coast_q != 4'd0) begin@        end else if (coast_q != 4'd1) begin"
  "trk_tracker.sv@        end else if (count_step <= coast_q) begin@        end else if (count_step < coast_q) begin"
  "trk_tracker.sv@        hit_mask_q[i] <= 4'(i) < n_limit;@        hit_mask_q[i] <= 4'(i) <= n_limit;"
  "trk_tracker.sv@{product[40], product[40:24]}@{product[40], product[40], product[40:25]}"
  "trk_tracker.sv@(!lead_found || read_range < lead_range)) begin@(!lead_found || read_range <= lead_range)) begin"
  "trk_tracker.sv@(!far_found || read_range > far_range)@(!far_found || read_range >= far_range)"
  "trk_tracker.sv@(hits == weak_hits && read_range > weak_range)@(hits == weak_hits && read_range >= weak_range)"
  "trk_tracker.sv@    .rd_en   (hist_rd_en_q),
    .rd_addr (hist_rd_addr_q),@    .rd_en   (read_pending),
    .rd_addr (read_addr_q),"
  "trk_tracker.sv@(phase == HISTORY) & ~(read_pending & (read_addr_q == hist_wr_addr))@(phase == HISTORY)"
  "trk_tracker_mul.sv@41'h155_5600_0000@41'h155_5600_0001"
  "trk_tracker_recip.sv@          remainder <= 24'd1 << 10;@          remainder <= 24'd1 << 11;"
)

if [ $mutants -eq 1 ]; then
  number=0
  for entry in "${mutant_list[@]}"; do
    number=$((number + 1))
    file=${entry%%@*}
    rest=${entry#*@}
    old=${rest%%@*}
    new=${rest#*@}
    dir=$out/mutant$number
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for name in "${tracker_files[@]}"; do
      cp "$root/rtl/$name" "$dir/rtl/"
    done
    # Apply the change, which must match exactly once
    if ! python3 - "$dir/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
    then
      echo "FAIL mutant $number: its text is not in $file"
      failed=$((failed + 1))
      continue
    fi
    if ! compile "$dir/rtl" "$dir"; then
      echo "FAIL mutant $number: compile error, see $dir/compile.log"
      failed=$((failed + 1))
      continue
    fi
    if run "$dir" "${seeds[0]}"; then
      echo "FAIL mutant $number ($file) passed the bench"
      failed=$((failed + 1))
    elif closing "$dir/seed${seeds[0]}.log" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$'; then
      echo "pass mutant $number ($file) caught: $(grep '^FAIL' "$dir/seed${seeds[0]}.log" | head -n 1)"
      passed=$((passed + 1))
    else
      echo "FAIL mutant $number ($file): the bench did not finish, see $dir/seed${seeds[0]}.log"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
