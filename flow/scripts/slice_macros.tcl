# cce_slice macro placement, found by master and instance path

source [file join [file dirname [info script]] slice_floorplan.tcl]

# A name with _lo, or 0, sorts ahead of its partner, so u_history/u_ram_lo
# takes the south history slot and u_staging/u_ram_lo the west staging slot,
# under rb_data[63:0].
proc find_macros_of {master path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $path [$inst getName]]} {
            lappend found [list [string map {_lo _0 _hi _1} [$inst getName]] $inst]
        }
    }
    if {[llength $found] != 2} {
        utl::error FLW 2 "slice_macros.tcl: expected two $master under $path, found [llength $found]"
    }
    set ordered {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}
lassign [find_macros_of fakeram7_64x256 *u_history*] history_south history_north
lassign [find_macros_of fakeregfile_128x64 *u_staging*] staging_west staging_east

# M4 pins sit 0.048 um apart from the macro origin, so a y on that pitch
# keeps them on the M4 tracks; x stays on the placement site.
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $y 0.048]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

place_at $history_north $history_x $history_north_y MY
place_at $history_south $history_x $history_south_y MY
place_at $staging_west $staging_west_x $staging_y MY
place_at $staging_east $staging_east_x $staging_y R0

# Keep-outs on the pin edges, beyond the 1.08 um row halo that the tap step
# cuts round every macro. Global placement keeps logic out of them, and the
# repair buffers (hold buffers on the macro inputs) may still stand there.
proc pin_channel {inst side channel} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set width [expr {round($channel * $dbu)}]
    if {$side eq "east"} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $width}]
    } else {
        set x0 [expr {[$box xMin] - $width}]
        set x1 [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

pin_channel $history_north east $history_pin_channel
pin_channel $history_south east $history_pin_channel
pin_channel $staging_west east $staging_pin_channel
pin_channel $staging_east west $staging_pin_channel
