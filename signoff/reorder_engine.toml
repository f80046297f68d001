include = "signoff/reorder_engine.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder; the final views come from the ECO stage
[vars]
flow = "build/flow"
activity = "workload"
window_start = "workload_start_ns"
window_end = "workload_end_ns"

[files]
synth = "$flow/results/asap7/reorder_engine/base/1_2_yosys.v"
odb = "$flow/results/asap7/reorder_engine/eco/6_final.odb"
gds = "$flow/results/asap7/reorder_engine/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reorder_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/reorder_engine.sdc"]
vars = { MODE = "shift" }

# the kit's fakeram model ORs each write into the old word and the register file model has other pins
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Power from the bench run named by activity: the sustained workload for full load, the idle run for idle
# power (make signoff runs both)
[power]
workload = "test=$activity"
from_ns = "$window_start"
to_ns = "$window_end"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched in the flow after synthesis"
