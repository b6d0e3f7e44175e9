# vyatka_cce repairs that the clock-tree and global-route hooks share

# Slew and capacitance, with the case on test_mode lifted. Every mode holds
# that net constant, so the timer skips it, but it still switches when the
# mode changes and sign-off holds it to the slew limit.
proc repair_test_mode_net {} {
    foreach cell [all_registers -cells] {
        if {[string match u_tap/test_mode* [get_full_name $cell]]} {
            unset_case_analysis [get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    repair_design_helper
    read_sdc $::env(CCE_SDC_FILE)
}

# Hold in scan shift, where test_mode is 1 and a few TAP paths are
# sensitized that the flow's mode keeps constant (-174 ps on
# u_tap/state[15] to u_tap/test_mode in run T7). The flow's mode is read
# again afterwards. scan_en's own hold is repaired in the flow's mode, so
# it is left out here.
proc repair_shift_hold {margin} {
    set ::env(SIGNOFF_MODE) shift
    read_sdc $::env(CCE_SDC_FILE)
    set_false_path -from [get_ports scan_en]
    repair_timing -hold -hold_margin $margin
    unset ::env(SIGNOFF_MODE)
    read_sdc $::env(CCE_SDC_FILE)
}

# A lockup latch stands beside the flop that it feeds and takes the clock of
# the flop before it, which can be far away: run T8's scan_lockup_66_11 hung
# 50 um from its fabric clock leaf and read 63.9 ps of clock slew against
# 60. Such a latch gets a clock buffer beside it.
proc buffer_far_lockups {distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $distance * $dbu} {
            continue
        }
        set name [$inst getName]_clock
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $clock disconnect
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        $clock connect $output
        incr count
    }
    utl::info FLW 71 "top_repair_procs.tcl: $count lockup latches more than $distance um from their clock leaf buffered"
}

# The tool's leaf buffers in the south band can stand far from the sparse
# bus-stage flops that they drive: in run T9b one BUFx24 drove 18 of them
# over 57 um and read 68.8 ps of clock slew at typical against 60, and in
# T10's trial a leaf buffer stood 51 um east of its 13 flops. Each leaf
# buffer (one that drives no other buffer of the tool's) moves to the middle
# of its sinks, and
# one whose sinks span more than span um first gets a twin on the same
# input, each taking the half of the sinks on its side, until no leaf is
# that wide, eight rounds at most. Run T10 stopped at three rounds and kept
# a leaf of four bus-stage flops over 119 um in slice 6's BIST stage, whose
# clock pin read 70.3 ps of slew at typical, and a leaf of three over 55 um.
proc place_clock_leaves {span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    set moved 0
    for {set round 1} {$round <= 8} {incr round} {
        set leaves {}
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
                continue
            }
            set sinks {}
            set leaf 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[string match clkbuf_* [[$iterm getInst] getName]]} {
                    set leaf 0
                }
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list $x $y $iterm]
            }
            if {$leaf && [llength $sinks]} {
                lappend leaves [list $net $driver $sinks]
            }
        }
        set splitting 0
        foreach entry $leaves {
            lassign $entry net driver sinks
            set inst [$driver getInst]
            set xs [lmap sink $sinks {lindex $sink 0}]
            set ys [lmap sink $sinks {lindex $sink 1}]
            set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set parts [list [list $inst $sinks]]
            if {$extent > $span * $dbu && [llength $sinks] >= 2} {
                set sorted [lsort -integer -index 0 $sinks]
                set half [expr {[llength $sorted] / 2}]
                set twin [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split]
                [$twin findITerm A] connect [[$inst findITerm A] getNet]
                set output [odb::dbNet_create $block clknet_split_$split]
                $output setSigType CLOCK
                [$twin findITerm Y] connect $output
                foreach sink [lrange $sorted $half end] {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $output
                }
                set parts [list [list $inst [lrange $sorted 0 [expr {$half - 1}]]] [list $twin [lrange $sorted $half end]]]
                incr split
                incr splitting
            }
            foreach part $parts {
                lassign $part buffer group
                set x [expr {round([::tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
                set y [expr {round([::tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
                lassign [$buffer getLocation] old_x old_y
                if {$buffer ne $inst || abs($x - $old_x) + abs($y - $old_y) > 10 * $dbu} {
                    $buffer setLocation $x $y
                    $buffer setPlacementStatus PLACED
                    incr moved
                }
            }
        }
        if {!$splitting} {
            break
        }
    }
    utl::info FLW 72 "top_repair_procs.tcl: $split clock leaves over $span um split, $moved leaf buffers moved to their sinks"
}

# Hold buffers that an earlier stage put on a path that now misses setup,
# where the hold slack through the buffer exceeds its own fast-corner delay
# by margin ps. The tree stage pads hold against clocks that the later
# balancing moves: on run T10's global route cs_ready[5] kept an HB4 of
# 115 ps at the slow corner that its hold, at +82.7 ps, no longer needed.
proc remove_spare_hold_buffers {margin {dry_run 0}} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name $cell]
            if {[regexp {(^|/)hold[0-9]+$} $name] && [regexp {^(HB|BUF)} [get_property $cell ref_name]]} {
                dict set candidates $name $cell
            }
        }
    }
    set removed {}
    dict for {name cell} $candidates {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set slack [get_property $input slack_min]
        set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {$slack - $delay >= $margin} {
            lappend removed $cell
            if {!$dry_run} {
                remove_buffers $cell
            }
        }
    }
    utl::info FLW 73 "top_repair_procs.tcl: [llength $removed] of [dict size $candidates] hold buffers on failing setup paths removed"
    return $removed
}

# Worst hold slack through a cell's input, less the cell's own delay on
# that path, at each corner: what hold keeps once the cell is bypassed.
# Unconstrained in the mode loaded: an empty string.
proc hold_surplus {cell} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set output_name [get_full_name $output]
    set surplus ""
    foreach scene {slow fast} {
        foreach path [find_timing_paths -path_delay min -through $input -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
            set delay ""
            set before ""
            foreach point [get_property $path points] {
                set name [get_full_name [get_property $point pin]]
                if {$name eq $output_name && $before ne ""} {
                    set delay [expr {[get_property $point arrival] - $before}]
                }
                set before [get_property $point arrival]
            }
            if {$delay eq ""} {
                continue
            }
            set value [expr {[get_property $path slack] - $delay}]
            if {$surplus eq "" || $value < $surplus} {
                set surplus $value
            }
        }
    }
    return $surplus
}

# Hold buffers that a clock balance has made surplus: a hold repair that
# ran before the balance padded paths against clock arrivals that the
# balance then moved, and the extra delay costs setup further on. The
# resizer refuses to work once a balance has edited the database on
# global-route parasitics (EST-0104), so a buffer whose hold surplus at
# both corners is at least margin is bypassed here in the database, the
# largest surplus first, and each one is judged again on the timing as it
# stands. Call it inside an incremental global route.
proc remove_surplus_hold_buffers {margin shift_margin} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]] || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[llength [[$output getNet] getBTerms]]} {
            continue
        }
        set cell [get_cells [$inst getName]]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set slack [get_property $input slack_min]
        if {$slack > 1e4} {
            continue
        }
        set delay [expr {min([get_property [get_pins -of_objects $cell -filter "direction == output"] arrival_min_rise] \
            - [get_property $input arrival_min_rise], [get_property [get_pins -of_objects $cell -filter "direction == output"] arrival_min_fall] \
            - [get_property $input arrival_min_fall])}]
        if {$slack - $delay >= $margin} {
            lappend candidates [list [$inst getName] [expr {$slack - $delay}]]
        }
    }

    # Bypass: the buffer's loads move to its input net
    set removed {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        set surplus [hold_surplus [get_cells $name]]
        if {$surplus eq "" || $surplus < $margin} {
            continue
        }
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        lassign [$inst getLocation] x y
        lappend removed [list $name [[$inst getMaster] getName] $x $y [$inst getOrient] [$input_net getName] [$output_net getName] $loads]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }

    # Scan shift holds test_mode at 1, which sensitizes TAP paths that the
    # flow's mode keeps constant. A buffer whose former loads miss the shift
    # repair's own margin there is put back as it was. Its orientation must
    # follow its row, or its VDD pin lands on the VSS rail.
    set ::env(SIGNOFF_MODE) shift
    read_sdc $::env(CCE_SDC_FILE)
    set_false_path -from [get_ports scan_en]
    set restored 0
    foreach entry [lreverse $removed] {
        lassign $entry name master_name x y orient input_name output_name loads
        set worst 1e30
        foreach load $loads {
            lassign $load load_inst load_pin
            set slack [get_property [get_pins $load_inst/$load_pin] slack_min]
            set worst [expr {min($worst, $slack)}]
        }
        if {$worst >= $shift_margin} {
            continue
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$block findNet $input_name]
        set output_net [odb::dbNet_create $block $output_name]
        [$inst findITerm Y] connect $output_net
        foreach load $loads {
            lassign $load load_inst load_pin
            set iterm [[$block findInst $load_inst] findITerm $load_pin]
            $iterm disconnect
            $iterm connect $output_net
        }
        incr restored
    }
    unset ::env(SIGNOFF_MODE)
    read_sdc $::env(CCE_SDC_FILE)
    utl::info FLW 74 "top_repair_procs.tcl: [expr {[llength $removed] - $restored}] of [llength $candidates] hold buffers with $margin ps of surplus hold removed, $restored put back for scan shift"
}
