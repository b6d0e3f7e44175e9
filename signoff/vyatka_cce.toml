# VYATKA-CCE strip: eight slices from their hardened views, and the shared logic
include = ["signoff/vyatka_cce.limits.toml", "signoff/vyatka_cce.power.toml"]
design = "design.json"
patience = 6

# The slice's views and GDS: from its final database, or in CI's early run
# the views of its placed database (make views-placed-slice)
[vars]
slice_views = "build/cce_slice/views"
slice_gds = "build/cce_slice/final.gds"

[files]
synth = "build/vyatka_cce/synth.v"
odb = "build/vyatka_cce/final.odb"
gds = "build/vyatka_cce/final.gds"

# Modes, one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/vyatka_cce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vyatka_cce.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vyatka_cce.sdc"]

# SRAMs inside the slices, with the project's models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/cce_sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/cce_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# The hardened slice
[[macro]]
name = "cce_slice"
lef = "$slice_views/cce_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/cce_slice_slow.lib", fast = "$slice_views/cce_slice_fast.lib", typical = "$slice_views/cce_slice_typical.lib" }
report = "build/signoff/cce_slice/report.json"

# AHB-Lite releases HRESETn on an HCLK edge, so the release has the port's
# budget against HCLK, like the other AHB-Lite inputs
[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_ns = [0.0, 1.1]

# Scan is stitched by placement after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the top chains, lockup latches and the scan_out gates are added by the flow after synthesis"

# Lockup latches of the top's chains, added by the scan stitch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch sits wherever a top chain passes from one clock branch to another and before each top scan_out port"

# Ports of the AHB-Lite slave that its registers never need
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the register block answers every transfer with OKAY, so HRESP is tied low as AHB-Lite allows"

[[allow]]
what = "constant_output"
names = ["meta_data[123]"]
reason = "bit 123 of a metadata beat is the zero between the code count and the slice number in the beat's format"

[[allow]]
what = "unread_input"
names = ["hsize[2]", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the registers are at most 16 bits wide and every transfer is at most a word, so HWDATA[31:16] and HSIZE[2] carry nothing, and only HTRANS[1] tells an active transfer from IDLE or BUSY"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.fail_map", "u_mbist.pass", "u_mbist.busy", "u_mbist.done", "u_mbist.refused", "u_mbist.u_tap_ack.ack", "u_mbist.u_reg_ack.ack", "u_regs.u_bist_req.req", "u_regs.u_config_ack.ack", "u_regs.u_config_req.req", "u_regs.u_flush_req.req", "u_regs.u_flush_ack.ack", "u_tap.bist_req"]
reason = "BIST status levels and result bits, which hold still between the start and the end of a run, and the request and acknowledge levels of the handshakes, each into a two-flop cce_sync of the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.idle_value"]
to = ["u_regs.meta_idle"]
reason = "the idle count is held while the configuration request is high, and the core clock copies it only when that request has passed its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.rst_n_out", "u_core_reset_sync.stage1"]
reason = "the core reset is asserted asynchronously and released through the core clock's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_req", "u_tap.ir", "u_tap.state", "u_tap.tdo", "u_tap.test_mode"]
reason = "TRST* clears the TAP controller and its registers directly, as IEEE 1149.1 intends; TMS is high at its release, so Test-Logic-Reset holds over the first TCK edges"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
reason = "scan_in is held by the tester outside scan shift and reaches only scan inputs that scan_en deselects, so it is timed in shift alone"


# Workload power of release 1.1 (specification, Power plan)
[[goal]]
figure = "power_mw"
max = 309.0
