# vyatka_cce core clock: the arrivals and delay chains that top_clock_balance.tcl
# and top_clock_eco.tcl share

# Insertion delay of the slice at the slow corner: the mean clock arrival at
# the registers of its stage ports (size-code link, BIST bus and reset),
# which its abstract stage writes beside the view. These are the registers
# that the top's bus stages exchange data with; the view's shortest and
# longest clock paths bound every register of the slice.
set clock_file [file rootname $::env(SLICE_SLOW_LIB)].clock
if {![file exists $clock_file]} {
    utl::error FLW 91 "top_clock_procs.tcl: no $clock_file beside the slice's view"
}
set channel [open $clock_file]
set text [read $channel]
close $channel
if {![regexp {stage_register_arrival_ps ([0-9.]+)} $text -> slice_latency]} {
    utl::error FLW 92 "top_clock_procs.tcl: no stage register arrival in $clock_file"
}

# Slow-corner arrival at each slice's clk pin
proc slice_pin_arrivals {} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cce_slice"} {
            regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
            dict set pins $index [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        }
    }
    return $pins
}

# Every core clock register below a tap: its tap, the cells between the tap
# and its clock pin (its leaf first), its arrival, the arrival of the
# slices' registers in its column and its clock pin. Placement estimates unless the caller has read
# parasitics.
proc register_arrivals {slice_latency {estimate 1}} {
    if {$estimate} {
        estimate_parasitics -placement
    }
    set targets {}
    dict for {index arrival} [slice_pin_arrivals] {
        dict set targets $index [expr {$arrival + $slice_latency}]
    }
    dict set targets west [dict get $targets 0]

    # Registers by tap, found by walking each tap's tree
    set records {}
    set unreached {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set tap ""
        set net [get_nets -of_objects $pin]
        set path {}
        for {set depth 0} {$depth < 40 && $tap eq ""} {incr depth} {
            set name [get_full_name $net]
            if {[regexp {^clk_tap_([0-9]+|west)_out$} $name -> tap]} {
                break
            }
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            lappend path [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
            set clock_input ""
            foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                if {[get_property $candidate lib_pin_name] in {A CLK}} {
                    set clock_input $candidate
                }
            }
            if {$clock_input eq ""} {
                break
            }
            set net [get_nets -of_objects $clock_input]
        }
        if {$tap eq ""} {
            continue
        }

        # A register that the timer reaches with no arrival (-inf after
        # global routing, run T8) is left out and counted
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) > 1e6} {
            dict incr unreached $tap
            continue
        }
        lappend records [list $tap $path $arrival [dict get $targets $tap] [get_full_name $pin]]
    }
    dict for {tap count} $unreached {
        utl::info FLW 63 "top_clock_balance.tcl: tap $tap, $count registers without an arrival"
    }
    return $records
}

# Offset of each tap from its target, by the mean of its registers
proc arrivals {slice_latency {estimate 1}} {
    set by_tap {}
    foreach record [register_arrivals $slice_latency $estimate] {
        lassign $record tap path arrival target
        dict lappend by_tap $tap $arrival
        dict set targets $tap $target
    }
    set offsets {}
    dict for {tap values} $by_tap {
        set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
        dict set offsets $tap [expr {[dict get $targets $tap] - $mean}]
        utl::info FLW 64 [format "top_clock_balance.tcl: tap %s, %d registers from %.1f to %.1f ps, mean %.1f ps, target %.1f ps" \
            $tap [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [dict get $targets $tap]]
    }
    return $offsets
}

# Registers at the end of a path from an input port or at the start of a
# path to an output port, by clock pin
proc port_registers {} {
    set pins {}
    foreach path [find_timing_paths -from [all_inputs] -group_path_count 1000000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                dict set pins [get_full_name $pin] 1
            }
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
        dict set pins [get_full_name [get_property $path startpoint]] 1
    }
    return $pins
}

# Every leaf of a port register that is early by more than half a buffer
# is delayed to its tap's target. Sign-off holds the port registers within
# 50 ps of the mean arrival, and run T8's free-running port registers of the
# coalescer were 111 ps early. Balancing every leaf instead congested the
# west region's global route with the hold buffers that followed (run T9's
# first starts). The delay goes in as high in the tool's tree as the leaves
# below agree. Registers on a tap net itself move with the tap and are left
# out.
proc balance_leaves {slice_latency {estimate 1}} {
    set leaf_delay 17.0

    # The leaves go 25 ps ahead of the target, inside the 50 ps window. At
    # the target itself the inputs that these registers capture lost their
    # hold margin: run T9's meta_ready took 254 ps of hold buffers at the
    # tree stage, then missed setup into a clock gate's enable by 230 ps.
    set lead 25.0
    set sums {}
    set paths {}
    set ports [port_registers]
    foreach record [register_arrivals $slice_latency $estimate] {
        lassign $record tap path arrival target pin
        if {$path eq {}} {
            continue
        }
        # The bus-stage registers of each slice go to the target itself,
        # since it is the mean arrival of the slice registers that they
        # exchange data with. Their tap's mean alone left slice 0's BIST
        # stage 25 ps ahead of the slice, and flat timing's boundary skew
        # at 34.3 ps (run T11).
        if {[dict exists $ports $pin]} {
            set offset [expr {$target - $lead - $arrival}]
        } elseif {[regexp {^g_slice\\?\[[0-9]+\\?\]\.u_[a-z]+_stage/} $pin]} {
            set offset [expr {$target - $arrival}]
        } else {
            continue
        }
        dict lappend sums [lindex $path 0] $offset
        dict set paths [lindex $path 0] $path
    }

    # Earliest leaf below each cell of the tree
    set least {}
    dict for {leaf values} $sums {
        set offset [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
        foreach node [dict get $paths $leaf] {
            if {![dict exists $least $node] || $offset < [dict get $least $node]} {
                dict set least $node $offset
            }
        }
    }

    # From the top of each tree down, each cell takes what its earliest
    # leaf still lacks
    set applied {}
    set counts {}
    dict for {leaf path} $paths {
        set above 0.0
        foreach node [lreverse $path] {
            if {![dict exists $applied $node]} {
                set count [expr {max(0, int(round(([dict get $least $node] - $above) / $leaf_delay)))}]
                dict set counts $node $count
                dict set applied $node [expr {$above + $count * $leaf_delay}]
            }
            set above [dict get $applied $node]
        }
    }

    # Cells on one net that need the same delay share one chain, which
    # keeps it on their common clock path. With a chain for each cell, the
    # 5% derates on the chains cost the scan paths between them their hold
    # slack, and hold repair put 500 buffers on them (run T9's second start).
    # A shared chain of BUFx4f was 60 ps slower than planned (third start),
    # so the chains are of the taps' BUFx12f, at the middle of their loads.
    set groups {}
    dict for {node count} $counts {
        if {$count > 0} {
            set net [[clock_input [[ord::get_db_block] findInst $node]] getNet]
            dict lappend groups [list [$net getName] $count] $node
        }
    }
    set buffers 0
    set cells 0
    dict for {key nodes} $groups {
        delay_ahead $nodes [lindex $key 1] BUFx12f_ASAP7_75t_L clk_leaf_balance
        incr buffers [lindex $key 1]
        incr cells [llength $nodes]
    }
    utl::info FLW 62 "top_clock_balance.tcl: [dict size $ports] port registers on [dict size $paths] leaves, $cells cells of their trees delayed by $buffers buffers in [dict size $groups] chains"
}

# Clock input of a tree cell
proc clock_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

# A chain of buffers ahead of a tap, of a slice's leaf where the tap's
# registers are already late, or of cells of the tool's tree whose clock
# inputs share a net
proc delay_ahead {inst_names count {master_name BUFx12f_ASAP7_75t_L} {prefix ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    foreach inst_name $inst_names {
        set input [clock_input [$block findInst $inst_name]]
        if {$input eq "NULL"} {
            utl::warn FLW 61 "top_clock_procs.tcl: $inst_name has no clock input to delay"
            continue
        }
        lappend inputs $input
    }
    if {$inputs eq {}} {
        return
    }
    if {$prefix eq ""} {
        set prefix [lindex $inst_names 0]
    }
    set x 0
    set y 0
    foreach input $inputs {
        lassign [[$input getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set x [expr {$x / [llength $inputs]}]
    set y [expr {$y / [llength $inputs]}]
    for {set step 0} {$step < $count} {incr step} {
        set net [[lindex $inputs 0] getNet]
        set name ${prefix}_delay_[incr ::delay_buffers]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach input $inputs {
            $input disconnect
            $input connect $output
        }
    }
}
