# Cell count of a synthesized netlist, written to CELL_COUNT_FILE

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells 0
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr vt $flavour
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
        incr flops
        set twin [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
        set scan_area [expr {$scan_area + [area $twin] - [area $master]}]
    }
    if {[string match ICG* $name]} {
        incr gates
    }
}

set out [open $::env(CELL_COUNT_FILE) w]
puts $out "design            [$block getName]"
puts $out "cells             $cells"
puts $out "flops             $flops"
puts $out "clock_gates       $gates"
puts $out "macros            $macros"
puts $out "cell_area_um2     [format %.1f $cell_area]"
puts $out "scan_area_um2     [format %.1f [expr {$cell_area + $scan_area}]]"
puts $out "macro_area_um2    [format %.1f $macro_area]"
dict for {flavour count} $vt {
    puts $out "vt_${flavour}_pct         [format %.1f [expr {100.0 * $count / max($cells, 1)}]]"
}
close $out
