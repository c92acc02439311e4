include = "signoff/lro_slice_w32.limits.toml"
design = "designs/lro_slice_w32.json"
patience = 3

[files]
synth = "build/lro_slice_w32/synth.v"
odb = "build/lro_slice_w32/final.odb"
gds = "build/lro_slice_w32/final.gds"


[[mode]]
name = "func"
sdc = ["constraints/lro_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lro_slice_shift.sdc"]

# the kit ships no model for fakeram7_64x256 and one with other ports for fakeregfile_32x46
[[macro]]
name = "fakeram7_64x256"
model = ["build/w32/src/rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/w32/src/rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/w32/src/rtl/macro_models/fakeregfile_32x46.sv"]

# port budgets, from the spine registers and wires of the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "seg_valid"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "seg_desc*"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "agg_ready"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "seg_credit"
output_ns = [-0.03, 0.8]

[[timing.port]]
name = "agg_valid"
output_ns = [-0.03, 0.8]

[[timing.port]]
name = "agg_data*"
output_ns = [-0.03, 0.8]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 2.25]

# scan chains carry data in shift mode alone
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# in func mode the tails share the budgets of their domains
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.8]

# handshake request and acknowledge bits, two flops each
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request_q", "u_regs.snap_request_q"]
to = ["u_regs.u_sync_to_clk.stage1"]
reason = "configuration and snapshot requests from ring_clk, each through lro_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack_q", "u_regs.snap_ack_q", "u_regs.reload_request_q"]
to = ["u_regs.u_sync_to_ring.stage1"]
reason = "configuration and snapshot acknowledges and the reload request from clk, each through lro_sync"

# words held still by the ring or clk side until the other side has copied them
[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold_q"]
reason = "configuration word, held by the ring side from the request until the acknowledge; the copy is clocked by a gate that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_q"]
reason = "counter snapshot, held by the clk side until the next request; the shadow is clocked by a gate that follows the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for a scan flop with its enable on scan_en, and the physical flow stitches the chains after placement"

# fields that the gather element format holds at zero, in both elements of a beat
[[allow]]
what = "constant_output"
names = [
  "agg_data[80]", "agg_data[81]", "agg_data[82]", "agg_data[83]", "agg_data[84]", "agg_data[85]",
  "agg_data[86]", "agg_data[87]", "agg_data[88]", "agg_data[89]", "agg_data[90]", "agg_data[91]",
  "agg_data[92]", "agg_data[93]", "agg_data[94]", "agg_data[95]", "agg_data[99]", "agg_data[100]",
  "agg_data[101]", "agg_data[102]", "agg_data[103]", "agg_data[108]", "agg_data[109]", "agg_data[110]",
  "agg_data[111]", "agg_data[120]", "agg_data[121]", "agg_data[122]", "agg_data[123]", "agg_data[124]",
  "agg_data[125]", "agg_data[126]", "agg_data[208]", "agg_data[209]", "agg_data[210]", "agg_data[211]",
  "agg_data[212]", "agg_data[213]", "agg_data[214]", "agg_data[215]", "agg_data[216]", "agg_data[217]",
  "agg_data[218]", "agg_data[219]", "agg_data[220]", "agg_data[221]", "agg_data[222]", "agg_data[223]",
  "agg_data[227]", "agg_data[228]", "agg_data[229]", "agg_data[230]", "agg_data[231]", "agg_data[236]",
  "agg_data[237]", "agg_data[238]", "agg_data[239]", "agg_data[248]", "agg_data[249]", "agg_data[250]",
  "agg_data[251]", "agg_data[252]", "agg_data[253]", "agg_data[254]",
]
reason = "zero fields of the gather element: byte count [31:16], control bits 7:3, 15:12 and 30:24"

[[allow]]
what = "constant_output"
names = ["agg_data[96]", "agg_data[225]"]
reason = "element 0 of every beat is present (Complete = 1), and element 1 never starts an aggregate (SOB = 0), since every aggregate starts a new beat"

[[allow]]
what = "unread_input"
names = ["seg_desc[120]", "seg_desc[121]", "seg_desc[122]", "seg_desc[123]", "seg_desc[124]", "seg_desc[125]", "seg_desc[126]", "seg_desc[127]"]
reason = "reserved descriptor bits, ignored and not stored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's resets come from the top, whose synchronizers hold the test-mode bypass; the port keeps the slice's test ports equal to the top's"

[power]
workload = "test=workload"

