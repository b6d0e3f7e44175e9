# Compression slice, hardened once and placed eight times in the strip
include = "signoff/cce_slice.limits.toml"
design = "designs/cce_slice.json"
patience = 3

[files]
synth = "build/cce_slice/synth.v"
odb = "build/cce_slice/final.odb"
gds = "build/cce_slice/final.gds"

# Modes, one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cce_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cce_slice.sdc"]

# SRAMs with the project's models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/cce_sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/cce_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# Port budgets of the slice, derived from the top's (specification, Budgets)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rb_valid", "rb_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["rb_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cs_valid", "cs_last", "cs_restart", "cs_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cs_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["sc_credit", "rst_n", "bist_hold", "bist_mode", "bist_clear", "bist_cmd*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["sc_valid", "sc_code*", "bist_drained", "bist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.40]

# Scan pins in func and bist, as at the top (scan_out is held low there)
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan is stitched by placement after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added by the flow after synthesis"

# Lockup latches at the end of each chain, added by the scan stitch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch ends each of the eight chains before its scan_out port, so that hold holds where the chain leaves the slice"

# Workload power of release 1.1: the strip's 309 mW less the top's own
# 11.8 mW, shared by eight slices, with margin (specification, Power plan)
[[goal]]
figure = "power_mw"
max = 37.0
