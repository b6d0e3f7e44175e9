# vyatka_cce, after the tool's clock tree

source [file join [file dirname [info script]] top_repair_procs.tcl]
place_clock_leaves 30
buffer_far_lockups 25
source [file join [file dirname [info script]] top_clock_balance.tcl]
detailed_placement

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(CCE_SDC_FILE)

# The tree was balanced on placement estimates, which put the slices' clk
# pins within 17 ps. The routes of the trunk and branches differ by slice:
# on global-route parasitics T7's flow had them 41 ps apart, and 79 ps in
# T7's extraction. The leaves and taps are balanced again here on a global
# route of their own.
global_route -congestion_iterations 30 -allow_congestion
set ::clock_estimate {estimate_parasitics -global_routing}
source [file join [file dirname [info script]] top_clock_eco.tcl]
unset ::clock_estimate
detailed_placement

# Timing is repaired after the last balance, so that no hold buffer pads a
# path against clock arrivals that the balance then moves. The constraints
# are read again for the port budgets of the balanced tree.
estimate_parasitics -placement
read_sdc $::env(CCE_SDC_FILE)

# Hold repair may cost setup slack, which the last pass wins back. TCK's
# 600 ps of hold uncertainty needs that much delay on every TAP path, and a
# single pass that keeps setup at its margin refuses most of those buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_test_mode_net
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_shift_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
