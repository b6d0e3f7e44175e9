# vyatka_cce, on the routed strip before the ECO's repairs

# The clock is balanced again only where routing has moved the slices' clk
# pins apart. Run T9b's last global route left them within 13.5 ps, and its
# routed database passed port skew at 34.7 ps without this step; run T8's
# ECO, which rebuilt the clock nets of the west region, never routed clean
# again.
source [file join [file dirname [info script]] top_clock_procs.tcl]
set pins [dict values [slice_pin_arrivals]]
set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
if {$spread > 20.0} {
    source [file join [file dirname [info script]] top_clock_eco.tcl]
    incr ::level_edits [expr {$::delay_buffers - $first_buffer}]
} else {
    utl::info FLW 87 [format "top_eco.tcl: slice clk pins within %.1f ps, the clock tree is kept" $spread]
}

# Hold buffers of the tree stage on paths that now miss setup
source [file join [file dirname [info script]] top_repair_procs.tcl]
incr ::level_edits [llength [remove_spare_hold_buffers 5]]

# Hold is repaired to 12 ps here, not to 0. The strip's full route after
# the edits took up to 17 ps of hold from long input paths along the south
# band, which the ECO had left at 0 or more (run T11: -10.2 ps at sign-off).
set ::hold_margin 12
