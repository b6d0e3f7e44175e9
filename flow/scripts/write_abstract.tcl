# Abstract of the slice for the top: LEF and one corner's Liberty

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# The view is written from the built clock tree, so that its arcs carry the
# slice's own insertion delay, and without the driving cell, which
# write_timing_model would count into every arc.
set ::clock_tree_built 1
set ::env(CCE_ABSTRACT) 1
read_sdc $::env(CCE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
