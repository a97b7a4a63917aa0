#!/usr/bin/env bash
# Scheduler grant loop depth, old against new

set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: scripts/scheduler_depth.sh OLD_RTL NEW_RTL OUTPUT" >&2
  exit 2
fi
old_rtl=$(realpath "$1")
new_rtl=$(realpath "$2")
mkdir -p "$3"
output=$(realpath "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
library_dir=$flow_home/platforms/asap7/lib/NLDM

# Limits of the comparison
delay_margin=5
level_budget=20
io_delay=0

# Read one make setting, the last assignment in the file
setting() {
  sed -nE "s/^(export +)?$1 *[:?]?= *//p" "$2" | tail -1
}

# Flow settings
settings=$root/flow/common/settings.mk
gather=$root/flow/cwl_gather/config.mk
corner=$(setting CORNER "$settings")
vt_list=$(setting ASAP7_USE_VT "$settings")
period=$(setting ABC_CLOCK_PERIOD_IN_PS "$settings")
slang_args=$(setting SYNTH_SLANG_ARGS "$settings")
synth_args=$(setting SYNTH_ARGS "$settings")
adder_map=$(setting ADDER_MAP_FILE "$settings")
dont_use=$(setting SYNTH_DONT_USE "$root/Makefile")
abc_area=$(setting ABC_AREA "$gather")

# The flow leaves adders to the generic mapping; stop if that changes
if [ -n "$adder_map" ]; then
  echo "scheduler depth: the flow now maps adders ($adder_map), which this script does not" >&2
  exit 1
fi
# ABC script, corner and primary Vt
abc_script=$flow_home/scripts/abc_speed.script
if [ "${abc_area:-0}" = 1 ]; then
  abc_script=$flow_home/scripts/abc_area.script
fi
case $corner in
  WC) process=SS ;;
  TC) process=TT ;;
  BC) process=FF ;;
  *) echo "scheduler depth: unknown corner $corner" >&2; exit 1 ;;
esac
primary_vt=${vt_list%% *}
primary_vt=${primary_vt%VT}

# Unpack the corner's libraries. The order is the flow's, primary Vt
# first, since dfflibmap picks its flops by it.
echo "scheduler depth: corner $corner ($process), Vt $vt_list, clock $period ps, ports at $io_delay ps"
mkdir -p "$output/lib"
libraries=""
for vt in $vt_list; do
  for family in AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 \
      OA_${vt}_${process}_nldm_211120 SEQ_${vt}_${process}_nldm_220123 \
      SIMPLE_${vt}_${process}_nldm_211120; do
    name=asap7sc7p5t_$family.lib
    if [ -f "$library_dir/$name" ]; then
      libraries="$libraries $library_dir/$name"
    else
      [ -f "$output/lib/$name" ] || gunzip -c "$library_dir/$name.gz" > "$output/lib/$name"
      libraries="$libraries $output/lib/$name"
    fi
  done
done

# Settings of both versions
export SCHEDULER_FLOW_HOME=$flow_home
export SCHEDULER_LIBS=$libraries
export SCHEDULER_PRIMARY_VT=$primary_vt
export SCHEDULER_DONT_USE=$dont_use
export SCHEDULER_SLANG_ARGS=$slang_args
export SCHEDULER_SYNTH_ARGS=$synth_args
export SCHEDULER_ABC_SCRIPT=$abc_script
export SCHEDULER_PERIOD=$period
export SCHEDULER_IO_DELAY=$io_delay

# Synthesize and time one version
run_version() (
  version=$1
  export SCHEDULER_OUT=$output/$version
  export SCHEDULER_FILES=$(python3 "$root/flow/common/rtl_files.py" "$2" cwl_scheduler)
  mkdir -p "$SCHEDULER_OUT"
  rm -f "$SCHEDULER_OUT/summary.txt"
  yosys -q -l "$SCHEDULER_OUT/synth.log" -c "$root/scripts/scheduler_synth.tcl" > /dev/null
  echo "scheduler depth: $version synthesized, timing it"
  sta -no_init -exit "$root/scripts/scheduler_timing.tcl" > "$SCHEDULER_OUT/timing.log" 2>&1
)

# Run both versions side by side
echo "scheduler depth: synthesizing old ($old_rtl) and new ($new_rtl) into $output"
start=$SECONDS
run_version old "$old_rtl" &
old_job=$!
run_version new "$new_rtl" &
new_job=$!
status=0
wait $old_job || status=1
wait $new_job || status=1
if [ $status -ne 0 ]; then
  echo "scheduler depth: a run failed, see $output/old and $output/new" >&2
  exit 1
fi
echo "scheduler depth: both versions done in $((SECONDS - start)) s"

# Read one result of one version
result() {
  awk -v key="$2" '$1 == key { print $2 }' "$output/$1/summary.txt"
}

# Print one path of one version
print_path() {
  printf '  %-8s path %6s ps, slack %6s ps, %2s levels, %s -> %s\n' "$2" \
    "$(result "$1" "$2_delay")" "$(result "$1" "$2_slack")" "$(result "$1" "$2_levels")" \
    "$(result "$1" "$2_start")" "$(result "$1" "$2_end")"
}

# Print one version
print_version() {
  local version=$1 stat=$output/$1/synth_stat.txt
  local cells area
  cells=$(awk '$NF == "cells" { print $1; exit }' "$stat")
  area=$(sed -nE "s/.*Chip area for module .*: ([0-9.]+)/\1/p" "$stat")
  printf '%s: %s cells, %.1f um2\n' "$version" "$cells" "$area"
  print_path "$version" register
  if [ "$(result "$version" window_start)" = "$(result "$version" register_start)" ] &&
     [ "$(result "$version" window_end)" = "$(result "$version" register_end)" ]; then
    echo "  window   path: the register path"
  else
    print_path "$version" window
  fi
}

echo
print_version old
print_version new
echo

# Compare the window loops
old_levels=$(result old window_levels)
new_levels=$(result new window_levels)
old_delay=$(result old window_delay)
new_delay=$(result new window_delay)
echo "loop levels: old $old_levels, new $new_levels, budget about $level_budget"
echo "loop delay:  old $old_delay ps, new $new_delay ps, allowed up to old + $delay_margin ps"
verdict=PASS
if [ "$new_levels" -gt "$old_levels" ]; then
  echo "the new loop has more cell levels than the old one"
  verdict=FAIL
fi
if awk -v new="$new_delay" -v old="$old_delay" -v margin="$delay_margin" 'BEGIN { exit !(new > old + margin) }'; then
  echo "the new loop is more than $delay_margin ps slower than the old one"
  verdict=FAIL
fi
echo "verdict: $verdict"
[ $verdict = PASS ]
