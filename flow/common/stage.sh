#!/usr/bin/env bash
# Run one flow stage of one level when its inputs have changed

set -euo pipefail
level=$1
stage=$2
shift 2
build=${CWL_BUILD:-build/flow}/$level
stamps=$build/stamps
mkdir -p "$stamps"

# Each stage's own inputs, and the stage whose result it starts from
case $stage in
  synth)
    inputs="$(python3 flow/common/rtl_files.py "${RTL_DIR:-rtl}" "$level") constraints/$level.sdc flow/$level/config.mk flow/common/settings.mk flow/common/rtl_files.py"
    previous="" ;;
  floorplan)
    inputs="flow/common/stage_setup.tcl flow/$level/floorplan.mk flow/$level/pins.tcl flow/$level/macros.tcl flow/common/pins.tcl flow/common/pdn.tcl flow/common/scan.tcl flow/common/scan_replace.tcl"
    previous=synth ;;
  place)
    inputs="flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl"
    previous=floorplan ;;
  cts)
    inputs="flow/common/backend.mk flow/common/clock_tree_pre.tcl flow/common/clock_gates.tcl flow/common/clock_nets.tcl flow/common/clock_tree_post.tcl flow/common/port_clocks.tcl flow/common/clock_tree_repair.tcl"
    previous=place ;;
  route)
    inputs="flow/common/backend.mk"
    previous=cts ;;
  eco)
    inputs="flow/common/backend.mk flow/common/route_eco.tcl flow/common/route_slew.tcl"
    previous=route ;;
  final)
    inputs="flow/common/backend.mk"
    previous=eco ;;
  abstract)
    inputs="flow/common/abstract.tcl"
    previous=${ABSTRACT_FROM:-place} ;;
  *)
    echo "Unknown stage $stage" >&2
    exit 1 ;;
esac

# Hash the inputs, the command and the stamp of the stage before, so that a
# change anywhere upstream also makes this stage stale
if [[ -n $previous && ! -f $stamps/$previous ]]; then
  echo "$level: $stage needs $previous first" >&2
  exit 1
fi
hash=$( (cat $inputs ${previous:+"$stamps/$previous"}; echo "$@") | sha256sum | cut -d' ' -f1)
if [[ -f $stamps/$stage && $(cat "$stamps/$stage") == "$hash" ]]; then
  echo "$level: $stage is up to date"
  exit 0
fi

# Run the stage, and stamp it only once it has passed
rm -f "$stamps/$stage"
echo "$level: running $stage"
"$@"
echo "$hash" > "$stamps/$stage"
