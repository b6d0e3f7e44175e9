# vyatka_cce, after global routing: timing repair on global-route
# parasitics, in three passes as after the clock tree (top_cts_post.tcl),
# because a single pass refuses hold buffers wherever setup sits at its
# margin. The strip is then routed globally again from scratch: the
# incremental router spent over half an hour on the repaired trial top
# without finishing. That route moves the clock trunks, so the tree is
# balanced once more at the end.

source [file join [file dirname [info script]] top_repair_procs.tcl]
source [file join [file dirname [info script]] top_clock_procs.tcl]

# Parasitics first: the constraints pick the port reference on them
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(CCE_SDC_FILE)

# The margins cover the estimate's optimism against the routed extraction,
# the 90th percentile over run T10's 100 worst endpoints
# (runs/top-correlation.rst). The estimate joins a net's pins in each gcell
# straight to its centre, where the router chains them with a via stack at
# every pin, so wide nets and the south-band hops read too fast.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_test_mode_net
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -allow_setup_violations \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
repair_shift_hold $::env(HOLD_SLACK_MARGIN)

# The resizer puts a long net's buffers on its Steiner tree, which crosses
# the slices, and legalizing then drops some into the 5 um north band, so
# the net turns back over a slice where no horizontal layer is free. Such
# a buffer goes straight down into the south band, where the east-west
# buses run, before legalizing.
set south_band_y [expr {round(7.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set slice_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cce_slice"} {
        lappend slice_boxes [$inst getBBox]
    }
}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    foreach slice $slice_boxes {
        if {[$box xMax] > [$slice xMin] && [$box xMin] < [$slice xMax] && [$box yMax] > [$slice yMin] && [$box yMin] < [$slice yMax]} {
            $inst setLocation [$box xMin] $south_band_y
            incr moved
            break
        }
    }
}
utl::info FLW 67 "top_grt_post.tcl: $moved cells moved from over the slices into the south band"
detailed_placement
check_placement -verbose
global_connect

# Run T9's reroute still had 15 overflows in 9 gcells of the south-west
# corner after the flow's 30 congestion iterations, and its congestion
# reports were shrinking (38 kB after 5 iterations, 9 kB after 30), so this
# route gets 60.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt \
    -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
estimate_parasitics -global_routing
set pins [slice_pin_arrivals]
utl::info FLW 70 [format "top_grt_post.tcl: after routing again, slice clk pins from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]]]
source [file join [file dirname [info script]] top_grt_clock.tcl]

# The repairs above came ahead of this balance, and the resizer cannot run
# after it. Hold delay beyond the stage's margin on the balanced tree is
# taken out again; the paths that the balance left short of hold go to the
# ECO stage, which balances first and repairs after.
read_sdc $::env(CCE_SDC_FILE)
global_route -start_incremental
remove_surplus_hold_buffers $::env(GRT_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN)
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
report_worst_slack -max
report_worst_slack -min
