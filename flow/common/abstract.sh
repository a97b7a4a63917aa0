#!/usr/bin/env bash
# Partition abstract, one corner a session

set -euo pipefail
orfs=$1
out=$2
shift 2
mkdir -p "$out"

# A session with several corners gives every view the slow clock-to-output
for corner in "$@"; do
  echo "Writing the $corner view into $out"
  eval "$orfs run RUN_SCRIPT=$PWD/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$corner \
    CORNERS=$corner ABSTRACT_DIR=$out CWL_ABSTRACT=1"
done
