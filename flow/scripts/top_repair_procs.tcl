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
# again afterwards. The timer passes no edge through a clock gate whose
# test enable is held at 1, so shift's case on scan_en is lifted here too.
# Held, it left 2,520 registers behind the gates unclocked, which moved
# the port budgets' mean arrival early, and the pass put in 791 hold
# buffers, the last of them on rb_data[111] of slice 1. Run T8's worst
# setup miss at sign-off was on such an input, behind 160 ps of hold buffers.
proc repair_shift_hold {margin} {
    set ::env(SIGNOFF_MODE) shift
    read_sdc $::env(CCE_SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    repair_timing -hold -hold_margin $margin
    unset ::env(SIGNOFF_MODE)
    read_sdc $::env(CCE_SDC_FILE)
    unset_case_analysis [get_ports scan_en]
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
