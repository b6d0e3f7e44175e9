# vyatka_cce: slack of a set of port paths in the flow's view, both corners
# loaded as the flow's repairs load them, to compare with the strip's
# sign-off (timing/MODE/CORNER/sta.tsv of a signoff run).
#
#   make port-view PORT_VIEW_ODB=build/vyatka_cce/trim.odb \
#       PORT_VIEW_SPEF=build/vyatka_cce/results/asap7/vyatka_cce/base/5_5_trim_before.spef
#
# Prints one line per port and check, PORT NAME max|min slack PS, then the
# worst slack of each kind.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_VIEW_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(PORT_VIEW_SPEF)
}
read_sdc $::env(CCE_SDC_FILE)
set_propagated_clock [all_clocks]
puts "core clock reference: [lrange [dict get $::core_clock words] 0 1] [get_full_name [lindex [dict get $::core_clock words] end]]"
puts "core clock values: [dict remove $::core_clock words]"
puts "fabric clock values: [dict remove $::fabric_clock words]"

foreach name {meta_data[108] meta_data[118] cs_data[451] rb_ready[3] hrdata[0] hreadyout} {
    foreach side {max min} {
        set path [find_timing_paths -path_delay $side -to [get_ports $name] -endpoint_path_count 1]
        puts [format "PORT %-16s %s slack %8.2f" $name $side [get_property $path slack]]
    }
}
foreach name {meta_ready rb_data[40] cs_ready[3] hwdata[0] haddr[3]} {
    foreach side {max min} {
        set path [find_timing_paths -path_delay $side -from [get_ports $name] -endpoint_path_count 1]
        puts [format "PORT %-16s %s slack %8.2f" $name $side [get_property $path slack]]
    }
}
report_worst_slack -max
report_worst_slack -min
