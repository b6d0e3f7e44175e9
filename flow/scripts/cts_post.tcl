# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register clock nets of the tree grown from a net, through the tree's
# buffers and inverters, with the registers on each
proc register_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDFH|DFF|DLL|DHL)} $master]} {
                dict lappend found [$net getName] $inst
            }
        }
    }
    return $found
}

# The input net of the buffer that drives a net, or "" where no buffer does
proc net_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL"} {
        return ""
    }
    return $above
}

# Each SRAM's clock gate is fed from the tree two levels above the leaf of the
# register nearest to the SRAM, and drives the SRAM's pins through a clock
# buffer, so that gate and buffer stand in for the two buffers above the
# registers. A bare gate on the pins gave about 90 ps of slew at the typical
# corner, and a leaf shared with registers slowed them to 157 ps.
set sram_levels 2
foreach entry $::macro_clocks {
    lassign $entry inst_name pins gate_name gated_name root_name
    set inst [$block findInst $inst_name]
    set gate [$block findInst $gate_name]
    set gated_net [$block findNet $gated_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y

    set leaf ""
    set best_distance 1e30
    dict for {net registers} [register_nets [$block findNet $root_name]] {
        foreach register $registers {
            lassign [$register getLocation] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $best_distance} {
                set leaf $net
                set best_distance $distance
            }
        }
    }
    if {$leaf eq ""} {
        utl::error FLW 31 "cts_post.tcl: no register clock leaf found for $inst_name"
    }
    set feed [$block findNet $leaf]
    for {set level 0} {$level < $sram_levels} {incr level} {
        set above [net_above $feed]
        if {$above eq ""} {
            break
        }
        set feed $above
    }
    [$gate findITerm CLK] connect $feed

    set leaf_driver [[$block findNet $leaf] getFirstOutput]
    set name "clkbuf_sram_[string map {/ _} $inst_name]"
    set buffer [odb::dbInst_create $block [[$leaf_driver getInst] getMaster] $name]
    set sram_net [odb::dbNet_create $block "clknet_sram_[string map {/ _} $inst_name]"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $sram_net
    foreach pin $pins {
        [$inst findITerm $pin] connect $sram_net
    }

    # Buffer beside the pins, gate beside the buffer, both outside the macro
    set macro_box [$inst getBBox]
    set buffer_width [[$buffer getMaster] getWidth]
    set gate_width [[$gate getMaster] getWidth]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMax] + 2 * $dbu}]
        set gate_x [expr {$buffer_x + $buffer_width + $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMin] - 2 * $dbu - $buffer_width}]
        set gate_x [expr {$buffer_x - $dbu - $gate_width}]
    }
    $buffer setLocation [expr {int($buffer_x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {int($gate_x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    utl::info FLW 31 "cts_post.tcl: $inst_name on $name behind $gate_name, fed from [$feed getName], $level levels above $leaf"
}

# Port budgets now count from the built tree, so the constraints are read
# again before timing repair
set ::clock_tree_built 1
read_sdc $::env(CCE_SDC_FILE)
estimate_parasitics -placement

# The SRAM inputs need about 50 ps of hold at every corner. The platform's
# ban on *xp* cells also bars the HB delay cells, which do that in one or two
# cells where BUFx2 takes five.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set repair_args {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
    lappend repair_args -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
