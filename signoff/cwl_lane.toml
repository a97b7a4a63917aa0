# Lane, hardened once and placed four times
include = "signoff/cwl_lane.limits.toml"
design = "designs/cwl_lane.json"

[files]
synth = "build/flow/cwl_lane/results/asap7/cwl_lane/base/1_2_yosys.v"
odb = "build/flow/cwl_lane/results/asap7/cwl_lane/base/6_final.odb"
gds = "build/flow/cwl_lane/results/asap7/cwl_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cwl_lane.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/cwl_lane.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# Budget revision 1 (doc/budgets.rst)
# Return rows, from the gather partition across the central channel
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.480]

# Window rows to the top's east strip, and their credit
[[timing.port]]
name = "row_credit"
modes = ["func"]
input_ns = [0.0, 0.210]

[[timing.port]]
name = "row_valid"
modes = ["func"]
output_ns = [0.0, 0.175]

[[timing.port]]
name = "row_data*"
modes = ["func"]
output_ns = [0.0, 0.155]

# Reset and scan, from the top
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.563]

[[timing.port]]
name = "*"
modes = ["scan"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The crop SRAMs of the gather partition, which the bench simulates around the lane
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
