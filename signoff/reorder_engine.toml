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

# Ports that the interface leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]", "axi_awaddr[1]",
  "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "records and spill entries are 16 bytes, aligned to 16 bytes"

[[allow]]
what = "constant_output"
names = ["axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_awid[4]"]
reason = "write IDs are 30 for a record and 31 for a spill entry, which differ only in bit 0"

[[allow]]
what = "constant_output"
names = ["rel_desc[87]", "rel_desc[88]", "rel_desc[89]", "rel_desc[90]", "rel_desc[91]", "rel_desc[92]",
  "rel_desc[93]", "rel_desc[94]", "rel_desc[95]", "rel_desc[110]", "rel_desc[111]", "rel_desc[112]",
  "rel_desc[113]", "rel_desc[114]", "rel_desc[115]", "rel_desc[116]", "rel_desc[117]", "rel_desc[118]",
  "rel_desc[119]", "rel_desc[120]", "rel_desc[121]", "rel_desc[122]", "rel_desc[123]", "rel_desc[124]",
  "rel_desc[125]", "rel_desc[126]", "rel_desc[127]"]
reason = "reserved bits of the release descriptor, released as zero"

[[allow]]
what = "constant_output"
names = ["axi_wdata[32]", "axi_wdata[87]", "axi_wdata[88]", "axi_wdata[89]", "axi_wdata[90]", "axi_wdata[91]",
  "axi_wdata[92]", "axi_wdata[93]", "axi_wdata[94]", "axi_wdata[95]", "axi_wdata[110]", "axi_wdata[111]",
  "axi_wdata[112]", "axi_wdata[113]", "axi_wdata[114]", "axi_wdata[115]", "axi_wdata[116]", "axi_wdata[117]",
  "axi_wdata[118]", "axi_wdata[119]", "axi_wdata[120]", "axi_wdata[121]", "axi_wdata[122]", "axi_wdata[123]",
  "axi_wdata[124]", "axi_wdata[125]", "axi_wdata[126]", "axi_wdata[127]"]
reason = "reserved bits of the record and of the release descriptor that a spill entry carries; bit 32 is a record's reserved bit and the upper type bit of a spilled frame, which is always a data frame"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the bridge only tells a transfer (NONSEQ or SEQ) from IDLE and BUSY, which bit 1 alone does"

[[allow]]
what = "unread_input"
names = ["axi_rdata[15]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]",
  "axi_rdata[22]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]",
  "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]", "axi_rdata[32]", "axi_rdata[33]",
  "axi_rdata[34]", "axi_rdata[35]", "axi_rdata[36]", "axi_rdata[37]", "axi_rdata[38]", "axi_rdata[39]",
  "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]",
  "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]",
  "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]",
  "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]",
  "axi_rdata[64]", "axi_rdata[65]", "axi_rdata[66]", "axi_rdata[67]", "axi_rdata[68]", "axi_rdata[69]",
  "axi_rdata[70]", "axi_rdata[71]", "axi_rdata[72]", "axi_rdata[73]", "axi_rdata[74]", "axi_rdata[75]",
  "axi_rdata[76]", "axi_rdata[77]", "axi_rdata[78]", "axi_rdata[79]", "axi_rdata[80]", "axi_rdata[81]",
  "axi_rdata[82]", "axi_rdata[83]", "axi_rdata[84]", "axi_rdata[85]", "axi_rdata[86]", "axi_rdata[87]",
  "axi_rdata[88]", "axi_rdata[89]", "axi_rdata[90]", "axi_rdata[91]", "axi_rdata[92]", "axi_rdata[93]",
  "axi_rdata[94]", "axi_rdata[95]", "axi_rdata[96]", "axi_rdata[97]", "axi_rdata[98]", "axi_rdata[99]",
  "axi_rdata[100]", "axi_rdata[101]", "axi_rdata[102]", "axi_rdata[103]", "axi_rdata[104]", "axi_rdata[105]",
  "axi_rdata[106]", "axi_rdata[107]", "axi_rdata[108]", "axi_rdata[109]", "axi_rdata[110]", "axi_rdata[111]",
  "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]",
  "axi_rdata[118]", "axi_rdata[119]", "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]",
  "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "a record read takes only its start, size and agreement; the spare bit, the key and bits 127:32 are ignored"

[[allow]]
what = "unread_input"
names = ["link0_desc[87]", "link0_desc[88]", "link0_desc[89]", "link0_desc[90]", "link0_desc[91]",
  "link0_desc[92]", "link0_desc[93]", "link0_desc[94]", "link0_desc[95]", "link1_desc[87]", "link1_desc[88]",
  "link1_desc[89]", "link1_desc[90]", "link1_desc[91]", "link1_desc[92]", "link1_desc[93]", "link1_desc[94]",
  "link1_desc[95]", "link2_desc[87]", "link2_desc[88]", "link2_desc[89]", "link2_desc[90]", "link2_desc[91]",
  "link2_desc[92]", "link2_desc[93]", "link2_desc[94]", "link2_desc[95]"]
reason = "reserved bits of the link descriptor, ignored"

# Clock-domain crossings, all in the AHB bridge and on the interrupt
[[crossing]]
scheme = "synchroniser"
from = ["bridge.acknowledge", "bridge.request", "registers.irq"]
reason = "the bridge's request and acknowledge levels and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_first_n"]
reason = "the core-in-reset level reaches the fabric side only through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge.cross_write", "bridge.cross_wdata", "bridge.cross_addr"]
to = ["bridge.register_write", "bridge.register_wdata", "bridge.register_addr"]
reason = "held by the fabric side while its request level is high; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bridge.response_error", "bridge.response_rdata"]
to = ["bridge.ahb_hreadyout", "bridge.ahb_hresp", "bridge.ahb_hrdata"]
reason = "held by the core side while its acknowledge level is high; the fabric side loads them only on the synchronized acknowledge"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched in the flow after synthesis"

# Out-of-order hits, agreement changes and evictions beside windows of other sizes, and the review's regression
# cases, on the same bench, in runs beyond the twelve of the design's own bench
[[extra_bench]]
top = "reorder_engine_tb"
files = ["tb/ref_model.sv", "tb/reorder_engine_tb.sv"]
plusargs = ["+test=review", "+test=held_ahead", "+test=run_crossing", "+test=drain_hazards",
  "+test=agreement", "+test=sweep_sizes", "+test=freed_row", "+test=replay_drain", "+test=own_group",
  "+test=starved_walker", "+test=timeout_drain"]
