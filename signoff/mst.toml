# Monoceros-MST base revision
include = "signoff/mst.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/mst/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/mst/base/6_final.odb"
gds = "build/orfs/results/asap7/mst/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mst_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mst_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/orfs/macro_lib/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/orfs/macro_lib/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
