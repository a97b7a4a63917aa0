# Gather partition
include = "signoff/cwl_gather.limits.toml"
design = "designs/cwl_gather.json"

[files]
synth = "build/flow/cwl_gather/results/asap7/cwl_gather/base/1_2_yosys.v"
odb = "build/flow/cwl_gather/results/asap7/cwl_gather/base/6_final.odb"
gds = "build/flow/cwl_gather/results/asap7/cwl_gather/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cwl_gather.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/cwl_gather.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# Budget revision 1 (doc/budgets.rst)
# Query and fill ports, from the top's west strip
[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [-0.005, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [-0.005, 0.525]
output_ns = [0.0, 0.435]

# Crossings to the query unit and the lanes
[[timing.port]]
name = "fwd_query_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [-0.065, 0.210]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [-0.065, 0.210]

[[timing.port]]
name = "ret*"
modes = ["func"]
output_ns = [-0.005, 0.450]

# Reset and scan, from the top
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.260]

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

# The lanes' register files, which the bench simulates around the gather partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
