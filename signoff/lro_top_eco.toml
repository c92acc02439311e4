include = ["signoff/lro_top.limits.toml", "signoff/lro_top.power.toml"]
design = "designs/lro_top_eco.json"
patience = 4

[vars]
slice_views = "build/eco/lro_slice/abstract"

# The top is laid out again from the patched RTL on the ECO slice's views. It
# keeps release 1.1's ports, which the package and the bump map are built for.
[files]
synth = "build/eco/lro_top/synth.v"
odb = "build/eco/lro_top/final.odb"
gds = "build/eco/lro_top/final.gds"

[frozen]
start = "build/lro_top/synth.v"
keep = ["ports"]
reason = "the column grant is mended inside the merge stages, behind unchanged ports"

[[mode]]
name = "func"
sdc = ["constraints/lro_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lro_top_shift.sdc"]

[[macro]]
name = "lro_slice"
lef = "build/eco/lro_slice/abstract/lro_slice.lef"
gds = "build/eco/lro_slice/final.gds"
report = "build/signoff/lro_slice_eco/report.json"
lib = { slow = "$slice_views/lro_slice_slow.lib", typical = "$slice_views/lro_slice_typical.lib", fast = "$slice_views/lro_slice_fast.lib" }

# the kit ships no model for fakeram7_64x256 and one with other ports for fakeregfile_32x46
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/rtl/macro_models/fakeregfile_32x46.sv"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shift mode keeps the functional budgets
[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 2.25]

# scan chains carry data in shift mode alone
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# in func mode the tails only need to reach the pins within the cycle
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.05]

# in test mode the reset pins bypass their synchronizers and reach the registers directly
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode selects the reset pin itself, which the tester holds still while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through lro_reset_sync (asynchronous assertion, synchronous release)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_request_q"]
to = ["u_regs.u_sync_to_clk.stage1"]
reason = "snapshot request from ring_clk, through lro_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_ack_q"]
to = ["u_regs.u_sync_to_ring.stage1"]
reason = "snapshot acknowledge from clk, through lro_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_q"]
reason = "counter snapshot, held by the clk side until the next request; the shadow is clocked by a gate that follows the synchronized acknowledge"

# gather element fields that every slice ties, so that its view gives them no clock
[[crossing]]
scheme = "static"
from = [
  "g_slice[*].u_slice.agg_data[80]", "g_slice[*].u_slice.agg_data[81]", "g_slice[*].u_slice.agg_data[82]", "g_slice[*].u_slice.agg_data[83]",
  "g_slice[*].u_slice.agg_data[84]", "g_slice[*].u_slice.agg_data[85]", "g_slice[*].u_slice.agg_data[86]", "g_slice[*].u_slice.agg_data[87]",
  "g_slice[*].u_slice.agg_data[88]", "g_slice[*].u_slice.agg_data[89]", "g_slice[*].u_slice.agg_data[90]", "g_slice[*].u_slice.agg_data[91]",
  "g_slice[*].u_slice.agg_data[92]", "g_slice[*].u_slice.agg_data[93]", "g_slice[*].u_slice.agg_data[94]", "g_slice[*].u_slice.agg_data[95]",
  "g_slice[*].u_slice.agg_data[96]", "g_slice[*].u_slice.agg_data[99]", "g_slice[*].u_slice.agg_data[100]", "g_slice[*].u_slice.agg_data[101]",
  "g_slice[*].u_slice.agg_data[102]", "g_slice[*].u_slice.agg_data[103]", "g_slice[*].u_slice.agg_data[108]", "g_slice[*].u_slice.agg_data[109]",
  "g_slice[*].u_slice.agg_data[110]", "g_slice[*].u_slice.agg_data[111]", "g_slice[*].u_slice.agg_data[120]", "g_slice[*].u_slice.agg_data[121]",
  "g_slice[*].u_slice.agg_data[122]", "g_slice[*].u_slice.agg_data[123]", "g_slice[*].u_slice.agg_data[124]", "g_slice[*].u_slice.agg_data[125]",
  "g_slice[*].u_slice.agg_data[126]", "g_slice[*].u_slice.agg_data[208]", "g_slice[*].u_slice.agg_data[209]", "g_slice[*].u_slice.agg_data[210]",
  "g_slice[*].u_slice.agg_data[211]", "g_slice[*].u_slice.agg_data[212]", "g_slice[*].u_slice.agg_data[213]", "g_slice[*].u_slice.agg_data[214]",
  "g_slice[*].u_slice.agg_data[215]", "g_slice[*].u_slice.agg_data[216]", "g_slice[*].u_slice.agg_data[217]", "g_slice[*].u_slice.agg_data[218]",
  "g_slice[*].u_slice.agg_data[219]", "g_slice[*].u_slice.agg_data[220]", "g_slice[*].u_slice.agg_data[221]", "g_slice[*].u_slice.agg_data[222]",
  "g_slice[*].u_slice.agg_data[223]", "g_slice[*].u_slice.agg_data[225]", "g_slice[*].u_slice.agg_data[227]", "g_slice[*].u_slice.agg_data[228]",
  "g_slice[*].u_slice.agg_data[229]", "g_slice[*].u_slice.agg_data[230]", "g_slice[*].u_slice.agg_data[231]", "g_slice[*].u_slice.agg_data[236]",
  "g_slice[*].u_slice.agg_data[237]", "g_slice[*].u_slice.agg_data[238]", "g_slice[*].u_slice.agg_data[239]", "g_slice[*].u_slice.agg_data[248]",
  "g_slice[*].u_slice.agg_data[249]", "g_slice[*].u_slice.agg_data[250]", "g_slice[*].u_slice.agg_data[251]", "g_slice[*].u_slice.agg_data[252]",
  "g_slice[*].u_slice.agg_data[253]", "g_slice[*].u_slice.agg_data[254]"
]
reason = "constant outputs of the slice (fields that the gather element format holds at zero, Complete and SOB)"

[[allow]]
what = "unread_input"
names = ["seg_desc[120]", "seg_desc[121]", "seg_desc[122]", "seg_desc[123]", "seg_desc[124]", "seg_desc[125]", "seg_desc[126]", "seg_desc[127]"]
reason = "reserved descriptor bits, ignored and not stored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for a scan flop with its enable on scan_en, and the physical flow stitches the chains after placement"

[power]
workload = "test=workload"

# the bump feed points are committed, and must equal those of the grid just built
[[rebuilt]]
committed = "signoff/lro_top.power.toml"
built = "build/eco/lro_top/power_sources.toml"
