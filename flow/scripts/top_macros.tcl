# vyatka_cce slice placement

source [file join [file dirname [info script]] top_floorplan.tcl]

# The slices, by the index in their instance names (g_slice[s].u_slice).
# All stay R0, so each slice's history stack sits at its west edge, a slice
# width away from its neighbour's, and no bump feeds two slices' SRAMs.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cce_slice" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        lappend slices [list $index $inst]
    }
}
if {[llength $slices] != 8} {
    utl::error FLW 52 "top_macros.tcl: expected eight slices, found [llength $slices]"
}

foreach entry [lsort -integer -index 0 $slices] {
    lassign $entry index inst
    place_macro -macro_name [$inst getName] -location [list [lindex $slice_xs $index] $south_band] -orientation R0
    $inst setPlacementStatus FIRM
}
