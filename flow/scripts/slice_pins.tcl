# cce_slice pins by edge

source [file join [file dirname [info script]] slice_floorplan.tcl]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Nearest M5 track (offset 0.012 um, pitch 0.048 um)
proc on_track {x} {
    return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

# Spread pins in the given order from x0 to x1 along one edge
proc place_row {pins x0 x1 y} {
    set count [llength $pins]
    set step [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
    set index 0
    foreach pin $pins {
        set x [on_track [expr {$x0 + $index * $step}]]
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.384} -force_to_die_boundary
        incr index
    }
}

proc bus {name msb {lsb 0}} {
    set bits {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# North edge: render backend in bit order, centred over the input register
# between the staging macros
set north [concat rb_ready rb_valid [bus rb_data 127]]
set north_half [expr {min($staging_centre - $free_lx, $core_ux - $staging_centre - 1.0)}]
place_row $north [expr {$staging_centre - $north_half}] [expr {$staging_centre + $north_half}] $height

# South edge: each scan column's pins with its share of the compressed
# stream, handshakes and the bus-pipeline signals beside the clock pin, and
# the clock pin at the middle
set columns {}
for {set column 0} {$column < 8} {incr column} {
    lappend columns [concat "scan_in\[$column\]" [bus cs_data [expr {16 * $column + 15}] [expr {16 * $column}]] "scan_out\[$column\]"]
}
set west_controls [concat cs_valid cs_ready cs_last cs_restart sc_valid [bus sc_code 7] sc_credit]
set east_controls [concat rst_n test_mode scan_en bist_hold bist_mode bist_clear bist_cmd_valid bist_cmd_write \
                       [bus bist_cmd_addr 6] bist_cmd_data bist_drained [bus bist_fail 3]]

# Static configuration from the register block joins the bus-pipeline group
foreach bterm [$block getBTerms] {
    if {[string match cfg_* [$bterm getName]]} {
        lappend east_controls [$bterm getName]
    }
}
set south_west [concat {*}[lrange $columns 0 3] $west_controls]
set south_east [concat $east_controls {*}[lrange $columns 4 7]]

set middle [on_track [expr {$width / 2}]]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.384} -force_to_die_boundary
place_row $south_west 2.0 [expr {$middle - 1.0}] 0
place_row $south_east [expr {$middle + 1.0}] [expr {$width - 2.0}] 0

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 1 "slice_pins.tcl: port [$bterm getName] has no place"
    }
}
