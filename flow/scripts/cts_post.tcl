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

# Each SRAM gets a clock buffer of its own at its clock pins, fed from the
# net above the leaf of the register nearest to it. Hung on that leaf itself,
# the macro's pin and the wire to it slowed the leaf's registers to 157 ps of
# slew and drew the leaf buffer's current from a single rail.
set macro_pins {}
foreach entry $::macro_clock_pins {
    dict lappend macro_pins [lindex $entry 0] [lrange $entry 1 2]
}
dict for {inst_name pins} $macro_pins {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] pin net_name
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {leaf registers} [register_nets [$block findNet $net_name]] {
        foreach register $registers {
            lassign [$register getLocation] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        set best $net_name
    }
    set leaf [$block findNet $best]
    set feed ""
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    if {$feed eq "" || $feed eq "NULL"} {
        foreach entry $pins {
            [$inst findITerm [lindex $entry 0]] connect $leaf
        }
        utl::info FLW 31 "cts_post.tcl: $inst_name on $best, [format %.1f [expr {$best_distance / $dbu}]] um from its register"
        continue
    }
    set name "clkbuf_sram_[string map {/ _} $inst_name]"
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set sram_net [odb::dbNet_create $block "clknet_sram_[string map {/ _} $inst_name]"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $sram_net
    }
    set macro_box [$inst getBBox]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMax] + 2 * $dbu}]
    } else {
        set x [expr {[$macro_box xMin] - 2 * $dbu - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 31 "cts_post.tcl: $inst_name on $name, fed from [$feed getName] above $best"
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
