# Timing of one mode on a placed database, slow and fast corners

source [file join [file dirname [info script]] load_view.tcl]

set out [open $::env(MODE_REPORT) w]
set mode $::env(SIGNOFF_MODE)
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $out [format "%-6s %-6s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $mode $corner $wns $tns $hold]
}
close $out

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > [file rootname $::env(MODE_REPORT)]_paths.txt
report_tns -digits 1
report_wns -digits 1
