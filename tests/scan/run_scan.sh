#!/usr/bin/env bash
# Scan shift simulation of every level, and of broken netlists that must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [NETLIST_DIR]" >&2
  echo "NETLIST_DIR holds cwl_lane.v, cwl_gather.v and cwl_top.v; the final netlists are used without it" >&2
  exit 2
fi
build=$1
netlists=${2:-}
failures=0
mkdir -p "$build"

netlist() {
  if [ -n "$netlists" ]; then
    echo "$netlists/$1.v"
  else
    echo "build/flow/$1/results/asap7/$1/base/6_final.v"
  fi
}

lane=$(netlist cwl_lane)
gather=$(netlist cwl_gather)
top=$(netlist cwl_top)

# Shift through every chain of every level
for level in cwl_lane cwl_gather cwl_top; do
  echo "scan: $level"
  extra=()
  if [ "$level" = cwl_top ]; then
    extra=(--netlist "$gather" --netlist "$lane")
  fi
  if ! python3 tests/scan/scan_shift.py --level "$level" --netlist "$(netlist $level)" "${extra[@]}" --build "$build"; then
    echo "scan: $level failed"
    failures=$((failures + 1))
  fi
done

# Require a failure on each broken netlist
expect_failure() {
  local mode=$1 level=$2 input=$3
  shift 3
  local folder=$build/broken/$mode
  echo "scan: $level with one chain broken ($mode), which must fail"
  if ! python3 tests/scan/break_chain.py --mode "$mode" --level "$level" --input "$input" "$@" \
      --output "$folder/netlists/$level.v"; then
    echo "scan: cannot write the broken $level netlist"
    failures=$((failures + 1))
    return
  fi
  python3 tests/scan/scan_shift.py --level "$level" --netlist "$folder/netlists/$level.v" "$@" \
    --build "$folder" | tee "$folder/run.log"
  if [ "${PIPESTATUS[0]}" -eq 1 ] && grep -q "FAIL scan shift $level" "$folder/run.log"; then
    echo "scan: broken $level ($mode) failed as it must"
  else
    echo "scan: broken $level ($mode) was not caught"
    failures=$((failures + 1))
  fi
}

expect_failure scan-enable cwl_lane "$lane"
expect_failure open cwl_gather "$gather"
expect_failure swap cwl_top "$top" --netlist "$gather" --netlist "$lane"

if [ "$failures" -ne 0 ]; then
  echo "scan: FAIL, $failures problems"
  exit 1
fi
echo "scan: PASS, every level shifts and every broken netlist fails"
