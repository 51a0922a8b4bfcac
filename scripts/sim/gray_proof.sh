#!/usr/bin/env bash
# Report FIFO Gray pointer proof

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "gray_proof: $*"
  echo "GRAY PROOF FAIL"
  exit 1
}

# Take another copy of the FIFO, for example one that must fail
host_rtl=${1:-rtl/trk_host.sv}
work=build/netsim/gray
props=scripts/sim/trk_host_props.sv

# Check the inputs and the tools
for file in "$host_rtl" rtl/trk_sync.sv rtl/trk_reset_sync.sv rtl/trk_reset_follow.sv rtl/trk_clock_gate.sv "$props"; do
  [ -f "$file" ] || fail "missing input $file"
done
for tool in sby yosys yosys-abc z3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# Write the proof task. The kit's clock gate cell is taken as always open:
# it clocks the FIFO words, the host output register and the loss counter,
# which no property reads.
rm -rf "$work"
mkdir -p "$work"
cp "$host_rtl" "$work/trk_host.sv"
cat > "$work/sky130_fd_sc_hd__sdlclkp_4.sv" <<'CELL'
module sky130_fd_sc_hd__sdlclkp_4 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);
  assign GCLK = CLK;
endmodule
CELL
sources="trk_host.sv trk_sync.sv trk_reset_sync.sv trk_reset_follow.sv trk_clock_gate.sv sky130_fd_sc_hd__sdlclkp_4.sv trk_host_props.sv"
cat > "$work/gray.sby" <<SBY
[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top trk_host_props $sources
prep -flatten -top trk_host_props

[files]
trk_host.sv
sky130_fd_sc_hd__sdlclkp_4.sv
$PWD/rtl/trk_sync.sv
$PWD/rtl/trk_reset_sync.sv
$PWD/rtl/trk_reset_follow.sv
$PWD/rtl/trk_clock_gate.sv
$PWD/$props
SBY

# Run the proof
echo "gray_proof: proving $host_rtl with abc pdr"
(cd "$work" && timeout -k 60 1800 sby -f gray.sby) > "$work/sby.log" 2>&1
status=$?
grep -E 'summary|DONE|Assert|failed' "$work/sby.log" | sed 's/^/  /'
[ $status -eq 124 ] && fail "proof timed out"
grep -q 'DONE (PASS' "$work/sby.log" || fail "proof did not pass, see $work/sby.log"
echo "GRAY PROOF PASS"
