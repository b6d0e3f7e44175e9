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

# Registers that capture from another tap's tree or from a slice get 15 ps
# more hold uncertainty for the repairs that follow. The full route after
# them moves the taps again, and the trim evens the taps out at the slow
# corner only, with flavours that change a buffer's delay there four times
# as much as at the fast corner. In run T15 a BIST bus stage from tap 1 to
# tap 2 went from the 12 ps margin here to -12.2 ps at sign-off. The pin
# uncertainty stays in force when the constraints are read again.
set tap_of {}
foreach record [register_arrivals $slice_latency 0] {
    lassign $record tap path arrival target pin
    dict set tap_of [get_full_name [get_cells -of_objects [get_pins $pin]]] $tap
}
set crossing_clocks {}
foreach path [find_timing_paths -path_delay min -slack_max 40 -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_cells -of_objects [get_property $path endpoint]]
    set end_cell [get_full_name $end]
    set start [get_property $path startpoint]
    if {![dict exists $tap_of $end_cell] || [get_property $start is_port]} {
        continue
    }
    set start_cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $tap_of $start_cell]} {
        if {[dict get $tap_of $start_cell] eq [dict get $tap_of $end_cell]} {
            continue
        }
    } elseif {![regexp {^g_slice\[[0-9]+\]\.u_slice$} $start_cell]} {
        continue
    }
    dict set crossing_clocks $end_cell [get_pins -of_objects $end -filter "lib_pin_name == CLK"]
}
set crossing_uncertainty 23
if {[dict size $crossing_clocks]} {
    set_clock_uncertainty -hold $crossing_uncertainty [dict values $crossing_clocks]
}
utl::info FLW 88 "top_eco.tcl: [dict size $crossing_clocks] registers across taps with $crossing_uncertainty ps of hold uncertainty"

# The slice's abstract obstructs its routing layers from 1.08 um inside its
# west and east edges, where its core begins, and leaves that margin open.
# Run T16's ECO route ended on an M2 spacing violation against the edge of
# that obstruction, 13 nm of wire in slice 0's west margin that the
# router's last iterations kept, so the margins are blocked on the slice's
# layers for the full route that follows.
set margin [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cce_slice"} {
        continue
    }
    set box [$inst getBBox]
    foreach name {M1 M2 M3 M4 M5 M6} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $margin}] [$box yMax]
        odb::dbObstruction_create $block $layer [expr {[$box xMax] - $margin}] [$box yMin] [$box xMax] [$box yMax]
    }
}
