#!/usr/bin/env bash
# Four-state reset check: synthesize the top to generic gates and simulate in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/xcheck}
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/cwl_top.json'))['files']))")

# Synthesize to generic gates, keeping the clock gate and macros as cells
echo "xcheck: synthesizing cwl_top to generic gates"
yosys -q -l "$out/synth.log" -p "
  read_verilog -lib tests/xcheck/icg_model.v
  read_verilog -sv -lib rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv
  read_slang $rtl --top cwl_top
  hierarchy -top cwl_top
  synth -flatten -top cwl_top
  write_verilog -noattr $out/cwl_top_gates.v
"

# Simulate with every flop starting unknown
echo "xcheck: simulating"
iverilog -g2012 -o "$out/xcheck.vvp" \
  "$out/cwl_top_gates.v" "$(yosys-config --datdir)/simcells.v" \
  tests/xcheck/icg_model.v rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv \
  tests/xcheck/cwl_xcheck_tb.v
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS$" "$out/xcheck.log"
