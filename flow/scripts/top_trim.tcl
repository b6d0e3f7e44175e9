# vyatka_cce: clock trim and hold on the routed strip by threshold-voltage
# swaps alone. The ECO's full route moved the slices' clk pins apart again
# (run T12: 728.6 to 777.1 ps at the slow corner), and since each slice's
# bus stages stand on the tap of its western neighbour's column, a tap can
# then meet only one of its two slices (slice 4's stages 38 ps early). An
# LVT, RVT or SLVT flavour of a cell has the same footprint and pins, so
# the routing stays exactly as it was extracted.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(CCE_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] top_clock_procs.tcl]
source [file join [file dirname [info script]] vt_swap_procs.tcl]
set ::trim_name top_trim.tcl

# Top registers that exchange data with each slice
proc boundary_registers {} {
    set registers {}
    for {set index 0} {$index < 8} {incr index} {
        set slice [get_cells g_slice\[$index\].u_slice]
        set pins {}
        set paths [find_timing_paths -to [get_pins -of_objects $slice -filter "direction == input"] \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            lappend pins [get_property $path startpoint]
        }
        foreach path [find_timing_paths -from [get_pins g_slice\[$index\].u_slice/clk] -group_path_count 100000 -endpoint_path_count 1] {
            lappend pins [get_property $path endpoint]
        }
        set clocks {}
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                if {[get_property $input lib_pin_name] eq "CLK"} {
                    dict set clocks [get_full_name $input] 1
                }
            }
        }
        dict set registers $index [dict keys $clocks]
    }
    return $registers
}
set boundary [boundary_registers]

proc report_trim {label} {
    set pins [slice_pin_arrivals]
    set worst 0.0
    dict for {index registers} $::boundary {
        set target [expr {[dict get $pins $index] + $::slice_latency}]
        set offsets [lmap pin $registers {expr {[get_property [get_pins $pin] arrival_max_rise] - $target}}]
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set worst [expr {max($worst, -$low, $high)}]
        foreach pin $registers offset $offsets {
            if {abs($offset) > 12.0} {
                utl::info FLW 105 [format "top_trim.tcl: %s: %s %.1f ps from slice %d" $label $pin $offset $index]
            }
        }
        utl::info FLW 100 [format "top_trim.tcl: %s: slice %d clk pin %.1f ps, its %d stage registers %.1f to %.1f ps from its registers" \
            $label $index [dict get $pins $index] [llength $registers] $low $high]
    }
    utl::info FLW 101 [format "top_trim.tcl: %s: stage registers at most %.1f ps from their slice, setup %.1f ps, hold %.1f ps" \
        $label $worst [worst_slack -max] [worst_slack -min]]
}
report_trim before

# Each buffer of a delay chain, nearest its input first, takes the slower
# RVT or the faster SLVT flavour until the measured arrival is as near its
# target as a swap can bring it (about 2.8 ps a BUFx12f at the slow corner)
set ::swaps 0
proc trim_chain {prefix measure target} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_delay_(\[0-9\]+)\$" [$inst getName] -> number] && [string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
            lappend cells [list $number $inst]
        }
    }
    set start [{*}$measure]
    set current $start
    set need [expr {$target - $start}]
    set vt [expr {$need > 0 ? "R" : "SL"}]
    foreach entry [lsort -integer -index 0 $cells] {
        set inst [lindex $entry 1]
        set error [expr {$target - $current}]
        if {$error * $need <= 0} {
            break
        }
        set master [$inst getMaster]
        $inst swapMaster [flavour $master $vt]
        set next [{*}$measure]
        if {abs($target - $next) >= abs($error)} {
            $inst swapMaster $master
            break
        }
        set current $next
        incr ::swaps
    }
    utl::info FLW 102 [format "top_trim.tcl: %s from %.1f to %.1f ps, target %.1f ps" $prefix $start $current $target]
}

# The slices' clk pins go to the middle of their range, so that the early
# ones are slowed and the late ones sped up by the same amount, within the
# range of their chains
proc pin_arrival {index} {
    get_property [get_pins g_slice\[$index\].u_slice/clk] arrival_max_rise
}
set pins [slice_pin_arrivals]
set middle [expr {([tcl::mathfunc::min {*}[dict values $pins]] + [tcl::mathfunc::max {*}[dict values $pins]]) / 2}]
dict for {index arrival} $pins {
    trim_chain clk_leaf_$index [list pin_arrival $index] $middle
}

# Every tap's registers then go to the registers of the slices whose bus
# stages stand on it, or to the mean of the slices where it has none
set tap_registers {}
set tap_of {}
foreach record [register_arrivals $slice_latency 0] {
    lassign $record tap path arrival target pin
    dict lappend tap_registers $tap $pin
    dict set tap_of $pin $tap
}
proc tap_arrival {tap} {
    set values [lmap pin [dict get $::tap_registers $tap] {get_property [get_pins $pin] arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set pins [slice_pin_arrivals]
set mean_target [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins] + $slice_latency}]
set stage_targets {}
dict for {index registers} $boundary {
    foreach pin $registers {
        if {[dict exists $tap_of $pin]} {
            dict lappend stage_targets [dict get $tap_of $pin] [expr {[dict get $pins $index] + $slice_latency}]
        }
    }
}
dict for {tap registers} $tap_registers {
    set target $mean_target
    if {[dict exists $stage_targets $tap]} {
        set values [dict get $stage_targets $tap]
        set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    trim_chain clk_tap_$tap [list tap_arrival $tap] $target
}

# A stage register still more than 10 ps from its slice takes another
# flavour of its leaf buffer and of the chain of single-load buffers above
# it, one cell at a time. Run T12's g_slice[5].u_code_stage/stage[8] hung
# 31 ps late behind three balance buffers of its own.
set ::leaf_swaps 0
proc stage_offset {index pin} {
    set pins [slice_pin_arrivals]
    expr {[get_property [get_pins $pin] arrival_max_rise] - [dict get $pins $index] - $::slice_latency}
}
proc leaf_chain {pin} {
    set cells {}
    set net [get_nets -of_objects [get_pins $pin]]
    while {[llength $cells] < 8} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            break
        }
        lappend cells $inst
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [[$input getNet] getITerms]] != 2} {
            break
        }
        set net [get_nets [[$input getNet] getName]]
    }
    return $cells
}
dict for {index registers} $boundary {
    foreach pin $registers {
        foreach inst [leaf_chain $pin] {
            set offset [stage_offset $index $pin]
            if {abs($offset) <= 10.0} {
                break
            }
            set master [$inst getMaster]
            set next [expr {$offset > 0 ? [faster $master] : [slower $master]}]
            if {$next eq "NULL"} {
                continue
            }
            $inst swapMaster $next
            if {abs([stage_offset $index $pin]) >= abs($offset)} {
                $inst swapMaster $master
                break
            }
            incr ::leaf_swaps
        }
    }
}
utl::info FLW 106 "top_trim.tcl: $::leaf_swaps leaf buffers swapped"
utl::info FLW 103 "top_trim.tcl: $::swaps clock buffers swapped"
report_trim "after the clock trim"

# Hold misses that the data path's flavours leave, by a slower flavour of
# the launching register and then of the capturing one. A slower launch
# only delays its paths, so it is kept while its outputs keep 20 ps of
# setup and its own inputs their hold. In run T15 a BIST bus stage had a
# single RVT inverter between two flops on taps 1 and 2, and the RVT
# flavour of the launching flop gave 9 ps and that of the capturing one
# 3 ps more.
proc register_hold_swaps {label margin} {
    set swapped 0
    set left 0
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set start_name [expr {[get_property $start is_port] ? "" : [get_full_name $start]}]
        lappend misses [list [get_full_name [get_property $path endpoint]] $start_name]
    }
    foreach miss $misses {
        lassign $miss endpoint_name start_name
        set endpoint [get_pins $endpoint_name]
        foreach pin_name [list $start_name $endpoint_name] {
            if {$pin_name eq "" || [get_property $endpoint slack_min] >= $margin} {
                continue
            }
            set cell [get_cells -of_objects [get_pins $pin_name]]
            set inst [sta::sta_to_db_inst $cell]
            set master [$inst getMaster]
            set next [slower $master]
            if {[$master getType] ne "CORE" || ![$master isSequential] || $next eq "NULL"} {
                continue
            }
            set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            set floors [lmap pin $inputs {expr {min([get_property $pin slack_min], $margin)}}]
            set before [get_property $endpoint slack_min]
            $inst swapMaster $next
            set keep [expr {[get_property $endpoint slack_min] > $before}]
            foreach pin $outputs {
                if {[get_property $pin slack_max] < 20.0} {
                    set keep 0
                }
            }
            foreach pin $inputs floor $floors {
                if {[get_property $pin slack_min] < $floor || [get_property $pin slack_max] < 20.0} {
                    set keep 0
                }
            }
            if {$keep} {
                incr swapped
            } else {
                $inst swapMaster $master
            }
        }
        if {[get_property $endpoint slack_min] < $margin} {
            incr left
        }
    }
    utl::info FLW 110 "top_trim.tcl: $label: $swapped registers swapped for hold, $left endpoints still under $margin ps"
}

# Hold, by slower flavours on the data path (vt_swap_procs.tcl), then of
# the registers. The flow's mode repairs inputs that end in a slice with
# 12 ps more (constraints), for flat timing.
hold_swaps "flow's mode" 2.0
register_hold_swaps "flow's mode" 2.0

# Outputs that start in a slice. Flat timing derates the slice's own clock
# tree on the launch side of their hold checks, which the slice's timing
# view leaves out, and reads them about 12 ps worse than the strip's
# sign-off (run T16b: cs_data[451] from slice 3 at -1.1 ps flat). The
# strip's cells between a slice and such a port take slower flavours until
# the port has 12 ps more than the margin, nearest the port first, while
# the port keeps 20 ps of setup. The constraints count the hold budget
# from the fast corner's mean arrival at the strip's own registers, as
# sign-off does.
proc port_path {name path_delay} {
    return [find_timing_paths -path_delay $path_delay -to [get_ports $name] -endpoint_path_count 1]
}
proc port_arrival {name} {
    return [get_property [lindex [get_property [port_path $name max] points] end] arrival]
}
proc slice_output_hold_swaps {margin} {
    set target [expr {$margin + 12.0}]
    set ports [get_ports {cs_valid[*] cs_last[*] cs_data[*] rb_ready[*]}]

    # Setup of each port before the swaps. A swap later costs a port what
    # it adds to the port's latest arrival.
    set setup {}
    foreach path [find_timing_paths -path_delay max -to $ports -group_path_count 100000 -endpoint_path_count 1] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        dict set setup [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $arrival]
    }

    set misses {}
    foreach path [find_timing_paths -path_delay min -to $ports -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
        set cells {}
        foreach point [lrange [get_property $path points] 1 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
                lappend cells [$inst getName]
            }
        }
        lappend misses [list [get_full_name [get_property $path endpoint]] $cells]
    }
    set swapped 0
    set left 0
    foreach miss $misses {
        lassign $miss port cells
        lassign [dict get $setup $port] setup_slack setup_arrival
        foreach name [lreverse $cells] {
            set inst [[ord::get_db_block] findInst $name]
            while {[get_property [port_path $port min] slack] < $target} {
                set master [$inst getMaster]
                set next [slower $master]
                if {$next eq "NULL"} {
                    break
                }
                set before [get_property [port_path $port min] slack]
                $inst swapMaster $next
                set setup_now [expr {$setup_slack - ([port_arrival $port] - $setup_arrival)}]
                if {$setup_now < 20.0 || [get_property [port_path $port min] slack] <= $before} {
                    $inst swapMaster $master
                    break
                }
                incr swapped
            }
        }
        if {[get_property [port_path $port min] slack] < $target} {
            incr left
        }
    }
    utl::info FLW 111 "top_trim.tcl: [llength $misses] slice outputs under [format %.1f $target] ps of hold, $swapped cells swapped, $left still under"
}
slice_output_hold_swaps 2.0

# Scan shift, whose TAP paths the flow's mode holds constant
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(CCE_SDC_FILE)
hold_swaps shift 2.0
register_hold_swaps shift 2.0
unset ::env(SIGNOFF_MODE)
read_sdc $::env(CCE_SDC_FILE)
report_trim "after the hold swaps"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
