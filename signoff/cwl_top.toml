# Correlation window lookup engine, top level
include = "signoff/cwl_top.limits.toml"
design = "designs/cwl_top.json"

[files]
synth = "build/flow/cwl_top/results/asap7/cwl_top/base/1_2_yosys.v"
odb = "build/flow/cwl_top/results/asap7/cwl_top/base/6_final.odb"
gds = "build/flow/cwl_top/results/asap7/cwl_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cwl_top.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/cwl_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "cwl_gather"
lef = "build/flow/cwl_gather/abstract/cwl_gather.lef"
gds = "build/flow/cwl_gather/results/asap7/cwl_gather/base/6_final.gds"
lib = { slow = "build/flow/cwl_gather/abstract/cwl_gather_WC.lib", typical = "build/flow/cwl_gather/abstract/cwl_gather_TC.lib", fast = "build/flow/cwl_gather/abstract/cwl_gather_BC.lib" }

[[macro]]
name = "cwl_lane"
lef = "build/flow/cwl_lane/abstract/cwl_lane.lef"
gds = "build/flow/cwl_lane/results/asap7/cwl_lane/base/6_final.gds"
lib = { slow = "build/flow/cwl_lane/abstract/cwl_lane_WC.lib", typical = "build/flow/cwl_lane/abstract/cwl_lane_TC.lib", fast = "build/flow/cwl_lane/abstract/cwl_lane_BC.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "scan"]
reason = "rst_n is asynchronous at the pin and enters a two-flop synchronizer; mode scan leaves scan_en free, so the path also exists there"
