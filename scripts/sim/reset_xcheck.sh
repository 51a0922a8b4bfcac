#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL reset_xcheck: $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/sim/reset_xcheck.sh NETLIST"
netlist=$1
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
work=${NETSIM_WORK:-build/netsim}/reset_xcheck
bench=scripts/sim/reset_xcheck_tb.sv

# Check the inputs and the tools
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$bench" \
            tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv; do
  [ -f "$file" ] || fail "missing input $file"
done
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
grep -q 'u_clocks.u_test_mux.u_nand_out' "$netlist" || fail "no test mux output cell in $netlist"

# Build with the kit's functional cell models and a unit flop delay
mkdir -p "$work"
echo "reset_xcheck: building $netlist"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb -o "$work/sim.vvp" \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.sv "$netlist" "$bench" \
     > "$work/build.log" 2>&1; then
  grep -iE 'error' "$work/build.log" | head -10
  fail "build failed, see $work/build.log"
fi

# Run
echo "reset_xcheck: running"
timeout -k 60 3600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^reset_xcheck' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulator exited with status $status"
grep -qx 'RESET XCHECK PASS' "$work/sim.log" \
  || fail "$(sed -n 's/^RESET XCHECK FAIL: //p' "$work/sim.log" | grep . || echo 'no verdict from the bench'), see $work/sim.log"
outputs=$(grep -E '^reset_xcheck: .*host_valid' "$work/sim.log" | tail -n 1 | sed -E 's/^reset_xcheck: [0-9]+ clk_core edges after the release, //')
[ -n "$outputs" ] || fail "the bench printed no outputs after reset, see $work/sim.log"
echo "PASS reset_xcheck: no control output unknown after reset ($outputs)"
