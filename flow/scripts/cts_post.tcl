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

# Each SRAM clock pin joins the leaf net of the register nearest to it
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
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
    $iterm connect [$block findNet $best]
    utl::info FLW 31 "cts_post.tcl: $inst_name/$pin on $best, [format %.1f [expr {$best_distance / $dbu}]] um from its register"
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
