#!/usr/bin/env bash
# Report FIFO Gray pointer proof

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "gray_proof: $*"
  echo "GRAY PROOF FAIL"
  exit 1
}

# Take other copies of the FIFO and of the write-side reset, or with
# --mutants search two altered write-side resets for counterexamples
mutants=0
if [ "${1:-}" = "--mutants" ]; then
  mutants=1
  shift
fi
host_rtl=${1:-rtl/trk_host.sv}
reset_rtl=${2:-rtl/trk_reset_catch.sv}
props=scripts/sim/trk_host_props.sv

# Check the inputs and the tools
for file in "$host_rtl" "$reset_rtl" rtl/trk_sync.sv rtl/trk_reset_sync.sv rtl/trk_reset_follow.sv rtl/trk_clock_gate.sv "$props"; do
  [ -f "$file" ] || fail "missing input $file"
done
for tool in sby yosys yosys-smtbmc z3 python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# Write one task into a work folder, with the FIFO and write-side reset
# files given, as a proof, a search for counterexamples or a cover
write_task() {
  local work=$1
  local host_file=$2
  local reset_file=$3
  local kind=$4

  rm -rf "$work"
  mkdir -p "$work"
  cp "$host_file" "$work/trk_host.sv"
  cp "$reset_file" "$work/trk_reset_catch.sv"

  # Model the kit's clock gate as a latch and an AND gate, because the
  # properties read the words that it clocks
  cat > "$work/sky130_fd_sc_hd__sdlclkp_4.sv" <<'CELL'
module sky130_fd_sc_hd__sdlclkp_4 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
CELL

  # Prove by induction over four steps. A search runs to 30 steps, past the
  # first failure of every altered reset, and goes on after each failure so
  # that every failing check is listed. A cover runs to 60 steps.
  local mode="mode prove
depth 4"
  local engine="smtbmc z3"
  if [ "$kind" = search ]; then
    mode="mode bmc
depth 30"
    engine="smtbmc --keep-going z3"
  fi
  if [ "$kind" = cover ]; then
    mode="mode cover
depth 60"
  fi

  # Split the registers into bits, so that the data bits that no property
  # reads are dropped and each word keeps only its reset mark
  local sources="trk_host.sv trk_reset_catch.sv trk_sync.sv trk_reset_sync.sv trk_reset_follow.sv trk_clock_gate.sv"
  sources="$sources sky130_fd_sc_hd__sdlclkp_4.sv trk_host_props.sv"
  cat > "$work/gray.sby" <<SBY
[options]
$mode
multiclock on

[engines]
$engine

[script]
read_slang --top trk_host_props $sources
prep -flatten -top trk_host_props
simplemap
opt_clean

[files]
trk_host.sv
trk_reset_catch.sv
sky130_fd_sc_hd__sdlclkp_4.sv
$PWD/rtl/trk_sync.sv
$PWD/rtl/trk_reset_sync.sv
$PWD/rtl/trk_reset_follow.sv
$PWD/rtl/trk_clock_gate.sv
$PWD/$props
SBY
}

# Run one task, and list each failed check with the last step of its
# shortest trace. Return 0 on a pass, 1 on a counterexample and 2 otherwise.
run_task() {
  local work=$1
  local limit=3600
  local start=$SECONDS

  (cd "$work" && timeout -k 60 $limit sby -f gray.sby) > "$work/sby.log" 2>&1
  local status=$?
  echo "gray_proof: sby finished in $((SECONDS - start)) s"
  grep -E 'successful proof|reached cover|DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* \[gray\] \(summary: *\)\?/  /'
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "gray_proof: timed out after $limit s"
    return 2
  fi
  if grep -q 'DONE (PASS' "$work/sby.log"; then
    return 0
  fi
  if ! grep -q 'DONE (FAIL' "$work/sby.log"; then
    return 2
  fi
  python3 - "$work/gray/FAIL" "$props" <<'PY'
import re, sys
summary, props = sys.argv[1:3]
source = open(props).read().splitlines()
shortest = {}
for match in re.finditer(r"failed assertion \S+ at \S+?:(\d+)\.\S+ step (\d+)", open(summary).read()):
    line, step = int(match.group(1)), int(match.group(2))
    shortest[line] = min(step, shortest.get(line, step))
for line, step in sorted(shortest.items(), key=lambda item: item[1]):
    print(f"  failed at step {step:3d}: line {line:3d}, {source[line - 1].strip()}")
PY
  return 1
}

# Prove the FIFO as given, then show that the proof's environment allows a
# host reset inside a clk_core pause with a word offered before and after it
if [ $mutants -eq 0 ]; then
  work=build/netsim/gray
  write_task "$work" "$host_rtl" "$reset_rtl" prove
  echo "gray_proof: proving $host_rtl with $reset_rtl by induction, smtbmc z3"
  run_task "$work"
  case $? in
    0) ;;
    1) fail "counterexample found, see $work/gray" ;;
    *) fail "proof not decided, see $work/sby.log" ;;
  esac

  work=build/netsim/gray_cover
  write_task "$work" "$host_rtl" "$reset_rtl" cover
  echo "gray_proof: covering a host reset inside a clk_core pause"
  run_task "$work"
  [ $? -eq 0 ] || fail "cover not reached, see $work/sby.log"
  echo "GRAY PROOF PASS"
  exit 0
fi

# Alter the write-side reset in two ways that must fail. The first is the
# structure before the catch flop, where the write side follows rst_host_n
# through two flops and the read side follows rst_core_n, so a host reset
# inside a clk_core pause clears only the read side. The second ties the
# second catch flop's D high, a catch of one flop, so the read side may leave
# reset before the write side has entered it.
altered=build/netsim/gray_altered
rm -rf "$altered"
mkdir -p "$altered"

cat > "$altered/follow.sv" <<'RTL'
module trk_reset_catch (
  input  logic clk,
  input  logic rst_n,
  input  logic catch_rst_n,
  input  logic test_mode,
  output logic caught_n,
  output logic rst_sync_n,
  output logic ready
);

  logic catch_a;
  logic stage1;
  logic stage2;

  // No catch flops here; catch_a stands high so that the properties that
  // read the first catch flop elaborate and hold of themselves
  assign catch_a = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= catch_rst_n;
      stage2 <= stage1;
    end
  end

  assign caught_n   = rst_n;
  assign rst_sync_n = stage2 | test_mode;
  assign ready      = rst_sync_n;

endmodule
RTL

# Replace the second catch flop's D, which must match exactly once
python3 - "$reset_rtl" "$altered/tied.sv" <<'PY' || fail "the second catch flop's D is not in $reset_rtl"
import sys
text = open(sys.argv[1]).read()
old = "catch_q <= catch_a;"
if text.count(old) != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text.replace(old, "catch_q <= 1'b1;"))
PY

caught=0
for name in follow tied; do
  work=build/netsim/gray_$name
  write_task "$work" "$host_rtl" "$altered/$name.sv" search
  echo "gray_proof: searching 30 steps for counterexamples on the altered reset $name"
  run_task "$work"
  case $? in
    0) echo "gray_proof: altered reset $name passed 30 steps" ;;
    1) echo "gray_proof: altered reset $name fails"
       caught=$((caught + 1)) ;;
    *) echo "gray_proof: altered reset $name not decided, see $work/sby.log" ;;
  esac
done

[ $caught -eq 2 ] || fail "$caught of 2 altered resets failed"
echo "GRAY PROOF MUTANTS CAUGHT"
