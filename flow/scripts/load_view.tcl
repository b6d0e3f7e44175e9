# A database with the flow's libraries, the level's constraints and
# placement parasitics, for the scripts that run outside the stages

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
if {[info exists ::env(VIEW_CLOCKS_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(CCE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
