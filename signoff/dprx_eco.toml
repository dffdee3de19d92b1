include = "signoff/dprx.limits.toml"
design = "designs/dprx.json"

# the partition's timing views after its own ECO under the kit update
[vars]
kit = "build/platform/asap7_update"
lane_lib_slow = "build/lane/handoff_kit_update/dprx_lane_WC.lib"
lane_lib_typical = "build/lane/handoff_kit_update/dprx_lane_TC.lib"
lane_lib_fast = "build/lane/handoff_kit_update/dprx_lane_BC.lib"

[files]
synth = "build/top/synth.v"
odb = "build/top/kit_update.odb"
gds = "build/top/kit_update.gds"

# the routed top, changed once under the kit update on the ECO'd partition's views
[frozen]
start = "build/top/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]

# the updated copy of the platform, every flavour that the top uses
[[corner]]
name = "SS"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]
rcx = "$kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["flow/top/dprx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/dprx_shift.sdc"]

# the top bench with a checker bound to the pixel FIFO banks, whose extra reads show at no port
[[extra_bench]]
top = "dprx_tb"
files = ["tb/top/dprx_tb.sv", "tb/top/dprx_bank_check.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=full_rate"]

# pixel FIFO banks, with the project's model in place of the kit's
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# the four lane partitions, one hardened master
[[macro]]
name = "dprx_lane"
lef = "build/lane/handoff_kit_update/dprx_lane.lef"
gds = "build/lane/handoff_kit_update/dprx_lane.gds"
lib = { slow = "$lane_lib_slow", typical = "$lane_lib_typical", fast = "$lane_lib_fast" }

[[inserted]]
hold = { scan_en = 0, "ICG*/SE" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, and the floorplan ties every inferred clock gate's test enable to test_mode, which is 0 in functional mode"

# APB bits that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the two low address bits are unused, and no register has a writable field above bit 5"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n*"]
to = ["u_lane*"]
reason = "each partition synchronizes its own resets, which its own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through dprx_reset_sync in each domain that they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

# apb to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request$*"]
reason = "the access request of the four-phase handshake, through dprx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_word*", "u_apb.request_write*", "u_apb.request_wdata*"]
reason = "address and write data are held from the request until the acknowledge returns"

# core to apb
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge*", "u_regs.irq_level*"]
reason = "the acknowledge and the interrupt level, each through dprx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data*", "u_regs.response_error*"]
reason = "read data and error are held from the acknowledge until the request falls"

[power]
mode = "func"
# bump feed points on M9, as flow/top/pdn.tcl lists them in power_sources.toml
sources.VDD = [["M9", 110.864, 26.190], ["M9", 118.864, 26.190], ["M9", 134.864, 78.570], ["M9", 14.864, 26.190], ["M9", 142.864, 78.570], ["M9", 158.864, 26.190], ["M9", 166.864, 26.190], ["M9", 182.864, 78.570], ["M9", 190.864, 78.570], ["M9", 206.864, 26.190], ["M9", 214.864, 26.190], ["M9", 230.864, 78.570], ["M9", 238.864, 78.570], ["M9", 254.864, 26.190], ["M9", 262.864, 26.190], ["M9", 286.864, 78.570], ["M9", 294.864, 78.570], ["M9", 30.864, 78.570], ["M9", 38.864, 78.570], ["M9", 54.864, 26.190], ["M9", 6.864, 26.190], ["M9", 62.864, 26.190], ["M9", 86.864, 78.570], ["M9", 94.864, 78.570]]
sources.VSS = [["M9", 10.864, 78.570], ["M9", 106.864, 78.570], ["M9", 114.864, 78.570], ["M9", 130.864, 26.190], ["M9", 138.864, 26.190], ["M9", 154.864, 78.570], ["M9", 162.864, 78.570], ["M9", 18.864, 78.570], ["M9", 186.864, 26.190], ["M9", 194.864, 26.190], ["M9", 210.864, 78.570], ["M9", 218.864, 78.570], ["M9", 234.864, 26.190], ["M9", 242.864, 26.190], ["M9", 258.864, 78.570], ["M9", 266.864, 78.570], ["M9", 282.864, 26.190], ["M9", 290.864, 26.190], ["M9", 34.864, 26.190], ["M9", 42.864, 26.190], ["M9", 58.864, 78.570], ["M9", 66.864, 78.570], ["M9", 82.864, 26.190], ["M9", 90.864, 26.190]]

# phy lanes, pixel output and apb in shift, at their functional budgets from the mean arrival
[[timing.port]]
name = ["link_data*"]
modes = ["shift"]
input_ns = [0.99, 0.99]

[[timing.port]]
name = ["pix_ready"]
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["pix_valid", "pix_data", "pix_flags"]
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr", "irq"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# scan chains, 30% of the mode's period outside
[[timing.port]]
name = ["scan_in"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out"]
output_pct = [0, 30]
