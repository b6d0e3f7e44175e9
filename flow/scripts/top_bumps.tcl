# vyatka_cce bumps, after the power grid

# Bumps, 50 um apart on each rail, each modelled as a 16 um pad on the M9
# strap beneath it. The list is written for the IR-drop sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad_layer [[ord::get_db_tech] findLayer M9]
set pad_half [expr {8 * $dbu}]
set bumps [open [file join $::env(RESULTS_DIR) bumps.txt] w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia] || [$strap getTechLayer] ne $pad_layer} {
                continue
            }
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            set first [expr {$net_name eq "VDD" ? 28 : 53}]
            for {set y [expr {$first * $dbu}]} {$y + $pad_half <= [$die yMax]} {incr y [expr {50 * $dbu}]} {
                odb::dbSBox_create $wire $pad_layer [expr {$x - $pad_half}] [expr {$y - $pad_half}] \
                    [expr {$x + $pad_half}] [expr {$y + $pad_half}] STRIPE
                puts $bumps "$net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] 16"
            }
        }
    }
}
close $bumps
