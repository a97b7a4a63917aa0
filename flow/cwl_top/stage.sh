#!/usr/bin/env bash
# Run one flow stage of the top when its inputs have changed

set -euo pipefail
stage=$1
shift
build=${CWL_BUILD:-build/flow}/cwl_top
stamps=$build/stamps
mkdir -p "$stamps"
top=flow/cwl_top

# Each stage's own inputs, and the stage whose result it starts from. The
# partitions' views count wherever the top reads them.
views=${CWL_TOP_VIEWS:?the partitions\' views are not named}
case $stage in
  synth)
    inputs="$(python3 flow/common/rtl_files.py "${RTL_DIR:-rtl}" cwl_top cwl_gather cwl_lane) constraints/cwl_top.sdc $top/config.mk flow/common/rtl_files.py flow/common/settings.mk $views"
    previous="" ;;
  floorplan)
    inputs="$top/geometry.tcl $top/floorplan.tcl $top/macro_place.tcl $top/pins.tcl $top/pdn.tcl flow/common/stage_setup.tcl flow/common/scan.tcl flow/common/scan_replace.tcl"
    previous=synth ;;
  place)
    inputs="$top/scan_stitch.tcl"
    previous=floorplan ;;
  cts)
    inputs="flow/common/backend.mk flow/common/clock_tree_pre.tcl flow/common/clock_gates.tcl $top/clock_tree_pre.tcl $top/clock_tree_post.tcl $top/clock_tree_report.tcl flow/common/clock_nets.tcl flow/common/port_clocks.tcl"
    previous=place ;;
  route)
    inputs="flow/common/backend.mk $top/global_route_pre.tcl"
    previous=cts ;;
  final)
    inputs="flow/common/backend.mk $top/final_report_pre.tcl"
    previous=route ;;
  *)
    echo "Unknown stage $stage" >&2
    exit 1 ;;
esac

# Hash the inputs, the command and the stamp of the stage before
if [[ -n $previous && ! -f $stamps/$previous ]]; then
  echo "cwl_top: $stage needs $previous first" >&2
  exit 1
fi
hash=$( (cat $inputs ${previous:+"$stamps/$previous"}; echo "$@") | sha256sum | cut -d' ' -f1)
if [[ -f $stamps/$stage && $(cat "$stamps/$stage") == "$hash" ]]; then
  echo "cwl_top: $stage is up to date"
  exit 0
fi

# Run the stage, and stamp it only once it has passed
rm -f "$stamps/$stage"
echo "cwl_top: running $stage"
"$@"
echo "$hash" > "$stamps/$stage"
