#!/usr/bin/env bash
# Detector and detection list unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/cfar_detlist"
bench="$root/tests/unit/cfar_detlist"
mkdir -p "$out"

for tool in python3 iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_cfar_detlist: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Check the list macro wrapper and its simulation model
# The list and its falling-edge reset copy, with the kit's cell models
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=("$root/rtl/trk_sram_256x32.sv" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
      "$root/rtl/trk_reset_fall.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in "${sram[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "run_cfar_detlist: missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run the bench at each end and the middle of the CFAR_REF range
total_pass=0
total_fail=0
for ref in 8 16 24; do
  cases="$out/ref$ref"
  echo "run_cfar_detlist: CFAR_REF $ref, generating cases"
  count=$(python3 "$bench/cfar_model.py" --ref "$ref" --out "$cases" | tail -n 1)

  echo "run_cfar_detlist: CFAR_REF $ref, compiling"
  iverilog -g2012 -Wall -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY= -o "$cases/sim.vvp" \
    -P tb_cfar_detlist.CFAR_REF="$ref" \
    "$bench/tb_cfar_detlist.sv" \
    "$root/rtl/trk_cfar.sv" \
    "$root/rtl/trk_cfar_div.sv" \
    "$root/rtl/trk_detlist.sv" \
    "${sram[@]}"

  echo "run_cfar_detlist: CFAR_REF $ref, simulating"
  vvp -n "$cases/sim.vvp" +cases="$cases" +count="$count" | tee "$cases/sim.log"

  # Take the bench's own summary; a run without one counts as a failure
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$cases/sim.log" | tail -n 1 || true)
  if [[ -z "$summary" ]]; then
    echo "run_cfar_detlist: CFAR_REF $ref gave no summary"
    total_fail=$((total_fail + 1))
    continue
  fi
  read -r pass _ fail _ <<< "$summary"
  total_pass=$((total_pass + pass))
  total_fail=$((total_fail + fail))
done

echo "$total_pass passed, $total_fail failed"
[[ "$total_fail" -eq 0 ]]
