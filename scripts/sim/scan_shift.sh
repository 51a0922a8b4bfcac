#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/sim/scan_shift.sh NETLIST CHAIN_REPORT"
netlist=$1
report=$2
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
work=${NETSIM_WORK:-build/netsim}/scan_shift
bench=scripts/sim/scan_shift_tb.sv

# Check the inputs and the tools
for file in "$netlist" "$report" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$bench" \
            tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv; do
  [ -f "$file" ] || fail "missing input $file"
done
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
mkdir -p "$work"

# Read the chain lengths. Every line is "chain INDEX LENGTH NAME...", and the
# length must equal the number of names.
lengths=$(awk '
  $1 != "chain" || $2 !~ /^[0-7]$/ || $3 !~ /^[0-9]+$/ { print "bad line " NR; exit }
  NF - 3 != $3 { print "chain " $2 " lists " NF - 3 " flops for length " $3; exit }
  seen[$2]++ { print "chain " $2 " listed twice"; exit }
  { printf "+length%s=%s ", $2, $3 }
' "$report")
case $lengths in
  *bad*|*lists*|*twice*) fail "$report: $lengths" ;;
esac
for index in 0 1 2 3 4 5 6 7; do
  case " $lengths" in
    *" +length$index="*) ;;
    *) fail "$report has no chain $index" ;;
  esac
done
echo "scan_shift: chain lengths from $report: ${lengths//+length/}"

# Take the stitched database as Verilog when the flow gives no netlist
if [ "${netlist##*.}" = odb ]; then
  command -v openroad > /dev/null || fail "missing tool openroad"
  echo "scan_shift: writing $netlist as Verilog"
  echo "read_db $netlist
write_verilog $work/netlist.v" > "$work/write_verilog.tcl"
  openroad -no_init -threads 2 -exit "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1 \
    && [ -s "$work/netlist.v" ] || fail "could not write $netlist as Verilog, see $work/write_verilog.log"
  netlist=$work/netlist.v
fi
grep -q 'sky130_fd_sc_hd__sdf' "$netlist" || fail "$netlist holds no scan flops"

# Build with the kit's functional cell models and a unit flop delay
echo "scan_shift: building $netlist"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/sim.vvp" \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.sv "$netlist" "$bench" \
     > "$work/build.log" 2>&1; then
  grep -iE 'error' "$work/build.log" | head -10
  fail "build failed, see $work/build.log"
fi

# Run
echo "scan_shift: running"
# shellcheck disable=SC2086
timeout -k 60 3600 vvp -n "$work/sim.vvp" $lengths > "$work/sim.log" 2>&1
status=$?
grep -E '^scan_shift' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulator exited with status $status"
grep -qx 'SCAN SHIFT PASS' "$work/sim.log" || fail "the bench failed, see $work/sim.log"
intact=$(grep -cE '^scan_shift: chain [0-7] length [0-9]+, [0-9]+ bits arrived intact' "$work/sim.log")
[ "$intact" -eq 8 ] || fail "the bench reported $intact of 8 chains, see $work/sim.log"
shortest=$(echo "$lengths" | tr ' ' '\n' | sed -n 's/.*=//p' | sort -n | head -n 1)
longest=$(echo "$lengths" | tr ' ' '\n' | sed -n 's/.*=//p' | sort -n | tail -n 1)
echo "PASS scan_shift: 8 chains of $shortest to $longest flops shifted intact, standby set before shift"
