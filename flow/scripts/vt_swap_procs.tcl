# Threshold-voltage swaps on a routed database. An LVT, RVT or SLVT flavour
# of a cell has the same footprint and pins, so the routing stays as it was.

# Another flavour of a cell, or NULL
proc flavour {master vt} {
    set name [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t_$vt]
    return [[ord::get_db] findMaster $name]
}

proc slower {master} {
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { return [flavour $master L] }
        *_ASAP7_75t_L { return [flavour $master R] }
    }
    return NULL
}
proc faster {master} {
    switch -glob [$master getName] {
        *_ASAP7_75t_R { return [flavour $master L] }
        *_ASAP7_75t_L { return [flavour $master SL] }
    }
    return NULL
}

# Hold, by slower flavours on the data path, nearest the endpoint first.
# A slower cell only adds delay, so it can cost setup but no other hold
# path; each swap keeps 20 ps of setup at its output.
proc hold_swaps {label margin} {
    set swapped 0
    set left 0
    # The paths are read in full first, since a swap frees them
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set cells {}
        foreach point [lrange [get_property $path points] 1 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isSequential]} {
                continue
            }
            lappend cells [list [$inst getName] [get_full_name $pin]]
        }
        lappend misses [list [get_full_name [get_property $path endpoint]] $cells]
    }
    foreach miss $misses {
        lassign $miss endpoint_name cells
        set endpoint [get_pins $endpoint_name]
        foreach entry [lreverse $cells] {
            lassign $entry name output_name
            set inst [[ord::get_db_block] findInst $name]
            set output [get_pins $output_name]
            while {[get_property $endpoint slack_min] < $margin} {
                set master [$inst getMaster]
                set next [slower $master]
                if {$next eq "NULL"} {
                    break
                }
                set before [get_property $endpoint slack_min]
                $inst swapMaster $next
                if {[get_property $output slack_max] < 20.0 || [get_property $endpoint slack_min] <= $before} {
                    $inst swapMaster $master
                    break
                }
                incr swapped
            }
        }
        if {[get_property $endpoint slack_min] < $margin} {
            incr left
        }
    }
    utl::info FLW 104 "$::trim_name: $label: $swapped cells swapped for hold, $left endpoints still under $margin ps"
}

# Slew, by faster flavours of the driver of each pin over its limit. A
# faster cell can cost hold on the paths through it, so each swap keeps
# the hold margin at its output.
proc slew_swaps {margin} {
    set swapped 0
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set over {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
            dict set over $name $limit
        }
    }
    dict for {name limit} $over {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 107 "$::trim_name: slew miss at $name, which is no pin"
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        while {[get_property $pin slew_max] > $limit} {
            set master [$inst getMaster]
            set next [faster $master]
            if {$next eq "NULL"} {
                break
            }
            set before [sta::max_slew_violation_count]
            $inst swapMaster $next
            if {[get_property $driver slack_min] < $margin || [sta::max_slew_violation_count] > $before} {
                $inst swapMaster $master
                break
            }
            incr swapped
        }
    }
    utl::info FLW 108 "$::trim_name: [dict size $over] pins over their slew limit, $swapped drivers swapped, [sta::max_slew_violation_count] misses left"
}
