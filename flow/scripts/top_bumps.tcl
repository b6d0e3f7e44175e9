# vyatka_cce bumps, after the power grid

# One array of bumps at 50 um pitch, centred on the die, with VDD and VSS
# alternating along every row and every column. The bump's 16 um pad sits
# above M9, whose straps are at most 2 um wide, so it is drawn as a 16 um
# finger on every strap of its rail whose centre lies under the pad. The
# list of fingers is written for the IR-drop sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad_layer [[ord::get_db_tech] findLayer M9]
set pitch [expr {50 * $dbu}]
set pad_half [expr {8 * $dbu}]

# Array, centred on the die
set columns [expr {([$die dx] - 2 * $pad_half) / $pitch + 1}]
set rows [expr {([$die dy] - 2 * $pad_half) / $pitch + 1}]
set x_first [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]

# M9 straps of each rail
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach strap [$swire getWires] {
            if {![$strap isVia] && [$strap getTechLayer] eq $pad_layer} {
                dict lappend straps $net_name [list [$strap xMin] [$strap xMax] [$strap yMin] [$strap yMax]]
            }
        }
    }
}

set bumps [open [file join $::env(RESULTS_DIR) bumps.txt] w]
set wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_first + $column * $pitch}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$y_first + $row * $pitch}]
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set fingers 0
        foreach strap [lsort -unique [dict get $straps $net_name]] {
            lassign $strap x_min x_max y_min y_max
            set centre [expr {($x_min + $x_max) / 2}]
            if {$centre < $x - $pad_half || $centre >= $x + $pad_half} {
                continue
            }
            if {$y_min > $y - $pad_half || $y_max < $y + $pad_half} {
                error "top_bumps: the $net_name strap at x = [expr {double($centre) / $dbu}] um does not span the pad at y = [expr {double($y) / $dbu}] um"
            }
            odb::dbSBox_create [dict get $wires $net_name] $pad_layer $x_min [expr {$y - $pad_half}] $x_max [expr {$y + $pad_half}] STRIPE
            puts $bumps "$net_name [expr {$centre / double($dbu)}] [expr {double($y) / $dbu}] 16"
            incr fingers
        }
        if {$fingers < 2} {
            error "top_bumps: the $net_name bump at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um has $fingers straps under its pad"
        }
    }
}
close $bumps
puts "top_bumps: $columns x $rows bumps at 50 um pitch from ([expr {double($x_first) / $dbu}], [expr {double($y_first) / $dbu}]) um"
