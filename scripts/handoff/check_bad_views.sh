#!/bin/sh
# Read-back check on damaged views

views=$1
work=$2
if [ -z "$views" ] || [ -z "$work" ] || [ -z "$HANDOFF_CHECK" ]; then
  echo "usage: HANDOFF_CHECK='check command' $0 VIEWS WORK" >&2
  exit 2
fi
views=$(cd "$views" && pwd) || exit 2
mkdir -p "$work"
work=$(cd "$work" && pwd) || exit 2

# Link every good view into a case's folder, then damage one of them
# $1 case, $2 view, $3 damage: truncate, or a sed expression
make_case() {
  folder=$work/$1
  rm -rf "$folder"
  mkdir -p "$folder/views"
  for path in "$views"/*; do
    ln -s "$path" "$folder/views/$(basename "$path")"
  done
  rm "$folder/views/$2"
  if [ "$3" = truncate ]; then
    head -c $(( $(stat -c %s "$views/$2") / 2 )) "$views/$2" > "$folder/views/$2"
  else
    sed -e "$3" "$views/$2" > "$folder/views/$2"
    if cmp -s "$views/$2" "$folder/views/$2"; then
      echo "bad views: FAIL case $1 left $2 unchanged"
      return 1
    fi
  fi
}

# Run the check on the damaged view alone and expect it to fail there
missed=0
cases=0
run_case() {
  cases=$((cases + 1))
  echo "bad views: $1, $2 damaged ($3)"
  make_case "$1" "$2" "$3" || { missed=$((missed + 1)); return; }
  $HANDOFF_CHECK --work "$work/$1/readback" --only "$2" "$work/$1/views" > "$work/$1/check.log" 2>&1
  status=$?
  line=$(grep "^FAIL $2:" "$work/$1/check.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "  caught: $line"
  else
    echo "  MISSED: the check ended with status $status and no failure of $2"
    missed=$((missed + 1))
  fi
}

run_case gds_truncated trk.gds truncate
run_case lef_truncated trk.lef truncate
run_case lef_met5_closed trk.lef '/^    LAYER met5 ;$/,/^  END$/{/RECT/d};/^    LAYER met5 ;$/a\     RECT  0 0 2219.96 1635.3 ;'
run_case netlist_truncated trk.v truncate
run_case pg_netlist_truncated trk.pg.v truncate
run_case spef_truncated trk_ss_100C_1v60.spef truncate
run_case model_truncated trk_cruise_ss_100C_1v60.lib truncate
run_case model_without_insertion trk_cruise_ss_100C_1v60.lib 's/max_clock_tree_path/min_clock_tree_path/'
run_case sdc_truncated trk_cruise.sdc truncate
run_case sdc_second_half_missing trk_cruise.sdc '60,$d'
run_case sdc_port_misspelt trk_cruise.sdc 's/fft_valid/fft_vaild/'

if [ $missed -ne 0 ]; then
  echo "bad views: FAIL, $missed of $cases damaged views passed the check"
  exit 1
fi
echo "bad views: the check failed on all $cases damaged views"
