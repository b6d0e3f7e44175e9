# cce_slice: the few hold and slew misses that the ECO's full route leaves,
# repaired by threshold-voltage swaps alone, so that the routing stays as it
# was extracted. Run S12b's route left one SRAM input 0.6 ps short of hold
# and one net 22 ps over its slew limit after the ECO had repaired both.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(CCE_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] vt_swap_procs.tcl]
set ::trim_name slice_trim.tcl

# The ECO's hold margin: flat timing reads hold inside the slice a few ps
# worse than the slice alone
set margin 5.0
utl::info FLW 109 [format "slice_trim.tcl: before: setup %.1f ps, hold %.1f ps, %d slew misses" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]

slew_swaps $margin
hold_swaps "flow's mode" $margin

# Scan shift, whose TAP paths the flow's mode holds constant
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(CCE_SDC_FILE)
hold_swaps shift $margin
unset ::env(SIGNOFF_MODE)
read_sdc $::env(CCE_SDC_FILE)

utl::info FLW 109 [format "slice_trim.tcl: after: setup %.1f ps, hold %.1f ps, %d slew misses" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
