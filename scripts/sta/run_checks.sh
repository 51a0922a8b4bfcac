#!/usr/bin/env bash
# Clock checks over modes and corners

set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 4 ]; then
  echo "usage: $0 CHECK DATABASE CORNERS SDC..." >&2
  echo "FAIL ${1:-check}: missing arguments"
  exit 1
fi
check=$1
database=$2
corners=$3
shift 3
script=scripts/sta/$check.tcl
work=${STA_WORK:-build/stachecks}/$check
mkdir -p "$work"

if [ ! -f "$script" ]; then
  echo "FAIL $check: no script $script"
  exit 1
fi

# Run one session per mode and corner
# Each session prints its own verdict as its last PASS or FAIL line. A session
# that ends without one, or runs past the time-out, fails.
sessions=0
failed=0
worst_line=""
worst_figure=""
for sdc in "$@"; do
  mode=$(basename "$sdc" .sdc)
  for corner in $corners; do
    log=$work/$mode.$corner.log
    spef=""
    if [ -n "${STA_SPEF_DIR:-}" ]; then
      spef=$(ls "$STA_SPEF_DIR"/"$corner"*.spef 2>/dev/null | head -n 1)
      if [ -z "$spef" ]; then
        echo "FAIL $check: no SPEF for $corner in $STA_SPEF_DIR"
        exit 1
      fi
    fi
    echo "$check: $mode at $corner, log in $log"
    STA_ODB=$database STA_SDC=$sdc STA_CORNER=$corner STA_SPEF=$spef STA_WORK=${STA_WORK:-build/stachecks} \
      timeout 1800 openroad -exit -no_init -no_splash -threads 2 "$script" > "$log" 2>&1
    status=$?
    sessions=$((sessions + 1))
    verdict=$(grep -E "^(PASS|FAIL) $check:" "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
      verdict="FAIL $check: the $mode session at $corner ended without a verdict (status $status)"
      tail -n 5 "$log" | sed 's/^/  /'
    elif [ $status -ne 0 ] && [ "${verdict%% *}" = "PASS" ]; then
      verdict="FAIL $check: the $mode session at $corner passed but exited with status $status"
    fi
    echo "  $verdict"

    # Keep the line with the largest figure, among the failures once there is one.
    # A failure without a figure counts as the largest.
    figure=$(echo "$verdict" | sed -nE 's/^[A-Z]+ [a-z_]+: [^0-9+-]*([+-]?[0-9]+\.[0-9]+).*/\1/p')
    figure=${figure#+}
    figure=${figure#-}
    [ -n "$figure" ] || figure=1000000
    if [ "${verdict%% *}" = "FAIL" ] && [ $failed -eq 0 ]; then
      worst_line=""
      worst_figure=""
    fi
    if [ "${verdict%% *}" = "FAIL" ] || [ $failed -eq 0 ]; then
      if [ -z "$worst_figure" ] || [ "$(echo "$figure > $worst_figure" | bc)" = 1 ]; then
        worst_line=$verdict
        worst_figure=$figure
      fi
    fi
    [ "${verdict%% *}" = "FAIL" ] && failed=$((failed + 1))
  done
done

if [ $failed -gt 0 ]; then
  echo "FAIL $check: $failed of $sessions sessions failed; worst: ${worst_line#FAIL $check: }"
  exit 1
fi
echo "PASS $check: $sessions of $sessions sessions passed; largest: ${worst_line#PASS $check: }"
