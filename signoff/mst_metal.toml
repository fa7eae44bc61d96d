# Monoceros-MST, counter-clear metal-only revision
include = ["signoff/mst_metal.limits.toml"]
design = "$metal_dir/design.json"

# Build folders of the revision and of the base flow, given with -D when
# they are not the defaults
[vars]
metal_dir = "build/metal"
orfs = "build/orfs"
metal = "$metal_dir/orfs/results/asap7/mst/metal"
base = "$orfs/results/asap7/mst/base"

[files]
synth = "$metal/1_2_yosys.v"
odb = "$metal/6_final.odb"
gds = "$metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mst_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mst_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "$orfs/macro_lib/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "$orfs/macro_lib/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Drivers and loads of every port, from the specification's timing budget
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Scan ports: the core chains are budgeted like the ingress, chain 15 like the ring
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.4]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "timestamp_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Clock-domain crossings, all in the ring node and the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin passes the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_up", "u_ring_node.ring_up"]
reason = "the handshake and each domain's reset state cross through a two-flop mst_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_operation", "u_ring_node.held_address", "u_ring_node.held_data"]
reason = "the held access is stable while the request is high and is loaded only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.result_data", "u_ring_node.result_error"]
reason = "the result is stable while the acknowledge is high and is captured only on the synchronized acknowledge"

# The fix rewires spare cells of the base on the lower layers alone
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the counter-clear fix is made from the base's spare cells by rewiring on the layers up to M5, so that only the lower masks change; no cell is added, removed, moved or resized, fill included"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.1 targets, as for the base revision
[[goal]]
figure = "cell_area_um2"
max = 8100

[[goal]]
figure = "power_mw"
max = 43.4
