# cce_slice, hardened once and placed eight times in the strip

export DESIGN_NAME = cce_slice
export DESIGN_NICKNAME = cce_slice
export PLATFORM = asap7

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
# The RTL list is the one that sign-off reads
ifndef VERILOG_FILES
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cce_slice.json'))['files']))")
endif
export SDC_FILE = constraints/cce_slice.sdc
export CCE_SDC_FILE = constraints/cce_slice.sdc

# SRAM macros
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_64x256.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical view of the slice for the top's sign-off
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan, outline derived in slice_floorplan.tcl
export DIE_AREA = 0 0 128.304 168.48
export CORE_AREA = 1.08 1.08 127.224 167.4
export FOOTPRINT_TCL = flow/scripts/slice_pins.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/scripts/slice_pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_ORDER = columns
export SCAN_OUT_GATE = port test_mode
export SCAN_NO_END = *sync*/stage1*
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L

# Clock tree and repair
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold inside the slice reads a few ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 25
export TNS_END_PERCENT = 100

# Sign-off reads slew on routed parasitics, which the placement estimate
# undercounts by about 10% on the history BIST data fan-out
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
