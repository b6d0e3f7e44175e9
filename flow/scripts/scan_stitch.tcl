# Scan chains stitched by placement, with lockup latches

# Each chain runs from scan_in[SCAN_FIRST_PORT + c] to scan_out[...], and
# starts and ends beside its pins: in the slice, one column of flops a chain
# (SCAN_ORDER columns), and at the top, one loop out along the south band and
# back, dealt to the chains in turn (SCAN_ORDER loop).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set order $::env(SCAN_ORDER)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {}}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chain_count} {
    utl::error FLW 20 "scan_stitch.tcl: only [llength $flops] scan flops for $chain_count chains"
}

# Column order: equal shares by x, each a U from the south edge
proc column_chains {flops count} {
    set sorted [lsort -real -index 1 $flops]
    set total [llength $sorted]
    set chains {}
    for {set column 0} {$column < $count} {incr column} {
        set first [expr {$column * $total / $count}]
        set last [expr {($column + 1) * $total / $count - 1}]
        set members [lrange $sorted $first $last]
        set half [expr {[llength $members] / 2}]
        set up [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 2 [lrange $members $half end]]
        lappend chains [concat $up $down]
    }
    return $chains
}


# Clock branch of a flop: the clock root behind its gates and buffers and,
# on the top's core clock, the slice span (or the west region) whose tap it
# hangs on. Gated branches of one root are balanced by the tree and need no
# lockup, and the fabric clock and TCK have one tree each.
# Returns the root's name and the cell whose clock input is on the root.
proc clock_root_sink {net sink} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        set sink $inst
    }
    return [list [$net getName] $sink]
}

proc clock_root {net} {
    return [lindex [clock_root_sink $net NULL] 0]
}

# A flop behind a clock gate hangs on the gate's tap, so the region is the
# gate's (run T8 had 685 changes of tap inside the top's chains that the
# flops' own places did not show). The region is kept on the cell as the
# property scan_region, and top_clock_tree.tcl puts the cell on that tap,
# since legalization can move it across a region's edge afterwards.
proc clock_branch {inst x} {
    lassign [clock_root_sink [[$inst findITerm CLK] getNet] $inst] branch sink
    if {[info exists ::env(SCAN_REGION_PITCH)] && $branch eq $::env(SCAN_PORT_CLOCK)} {
        set region [region_of $sink]
        append branch "@$region"
    }
    return $branch
}

proc region_of {inst} {
    set property [odb::dbIntProperty_find $inst scan_region]
    if {$property ne "NULL"} {
        return [$property getValue]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set region [expr {max(-1, int(floor(($x - $::env(SCAN_WEST_EDGE)) / $::env(SCAN_REGION_PITCH))))}]
    odb::dbIntProperty_create $inst scan_region $region
    return $region
}

# Loop order: out along the south band on every other flop by x and back on
# the rest, then through the west region in rows of 5 um from north to
# south, its flops on other clocks first. Every chain then starts and ends
# on the scan ports' own clock, beside the ports.
proc serpentine {flops} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / 5.0)}] $flop
    }
    set path {}
    set direction -increasing
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        lappend path {*}[lsort -real $direction -index 1 [dict get $rows $row]]
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $path
}

proc loop_chains {flops count west_edge port_clock} {
    set band {}
    set region_port {}
    set region_other {}
    # A flop on the port clock belongs to the region of its clock gate,
    # which can differ from its own near a region's edge. The band is
    # ordered by region, then by place, so that each region is one run:
    # ordered by place alone, run T9b's first start needed 737 lockup
    # latches and could not legalize them.
    foreach flop $flops {
        lassign $flop inst x y
        lassign [clock_root_sink [[$inst findITerm CLK] getNet] $inst] root sink
        if {$root eq $port_clock && [info exists ::env(SCAN_REGION_PITCH)]} {
            set region [region_of $sink]
        } else {
            set region [expr {$x >= $west_edge ? 0 : -1}]
        }
        if {$region >= 0} {
            lappend band [list {*}$flop $region]
        } elseif {$root eq $port_clock} {
            lappend region_port $flop
        } else {
            lappend region_other $flop
        }
    }
    set outbound {}
    set inbound {}
    set index 0
    foreach flop [lsort -integer -index 3 [lsort -real -index 1 $band]] {
        set flop [lrange $flop 0 2]
        if {$index % 2} {
            set inbound [linsert $inbound 0 $flop]
        } else {
            lappend outbound $flop
        }
        incr index
    }
    set path [concat $outbound $inbound [serpentine $region_other] [serpentine $region_port]]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set members {}
        for {set index $chain} {$index < [llength $path]} {incr index $count} {
            lappend members [lindex $path $index]
        }
        lappend chains $members
    }
    return $chains
}

if {$order eq "columns"} {
    set chains [column_chains $flops $chain_count]
} else {
    set chains [loop_chains $flops $chain_count $::env(SCAN_WEST_EDGE) $::env(SCAN_PORT_CLOCK)]
}

# Synchronizer first stages (SCAN_NO_END) and runs of flops on one clock
# branch within a chain, as lists of positions
proc first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc branch_runs {members} {
    set runs {}
    set run {}
    set run_branch ""
    set position 0
    foreach member $members {
        set branch [clock_branch [lindex $member 0] [lindex $member 1]]
        if {$run ne {} && $branch ne $run_branch} {
            lappend runs $run
            set run {}
        }
        lappend run $position
        set run_branch $branch
        incr position
    }
    lappend runs $run
    return $runs
}

# A run of first stages alone in a chain would end on a lockup latch. Each
# such stage changes places with a flop of the same branch in another chain
# whose run keeps another flop that is not a first stage.
proc swap_lone_first_stages {chains patterns} {
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        foreach run [branch_runs [lindex $chains $chain]] {
            set lone 1
            foreach position $run {
                if {![first_stage [lindex $chains $chain $position 0] $patterns]} {
                    set lone 0
                }
            }
            if {!$lone} {
                continue
            }
            foreach position $run {
                set stage [lindex $chains $chain $position]
                set branch [clock_branch [lindex $stage 0] [lindex $stage 1]]
                set done 0
                for {set other 0} {$other < [llength $chains] && !$done} {incr other} {
                    if {$other == $chain} {
                        continue
                    }
                    set members [lindex $chains $other]
                    foreach other_run [branch_runs $members] {
                        set plain [lmap index $other_run {
                            if {[first_stage [lindex $members $index 0] $patterns]} continue
                            set index
                        }]
                        set first_member [lindex $members [lindex $other_run 0]]
                        if {[llength $plain] >= 2 && [clock_branch [lindex $first_member 0] [lindex $first_member 1]] eq $branch} {
                            set index [lindex $plain end]
                            lset chains $chain $position [lindex $members $index]
                            lset chains $other $index $stage
                            set done 1
                            break
                        }
                    }
                }
            }
        }
    }
    return $chains
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_net_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Lockup latch after a flop, clocked like it. The latch passes data on the
# falling edge, so it stands beside the flop that it feeds, and the long wire
# of a jump between regions takes the full cycle from the flop before it.
proc add_lockup {flop name master place} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect [net_of [$flop findITerm QN]]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    if {[info exists ::env(SCAN_REGION_PITCH)]} {
        set sink [lindex [clock_root_sink [[$flop findITerm CLK] getNet] $flop] 1]
        odb::dbIntProperty_create $latch scan_region [region_of $sink]
    }
    set location [$place getLocation]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    return $output
}

# A port net freed of whatever the RTL tied to it
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 21 "scan_stitch.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$inst getMaster] getName]]} {
                set used 0
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $inst
                }
            }
        }
    }
}

# scan_out is held low outside test mode. SCAN_OUT_GATE names the test_mode
# net: "port test_mode" at the slice, "pin cce_slice test_mode" at the top,
# where it is the net that the TAP drives into the slices.
lassign $::env(SCAN_OUT_GATE) gate_kind gate_name gate_pin
if {$gate_kind eq "port"} {
    set test_mode [[$block findBTerm $gate_name] getNet]
} else {
    set test_mode NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $gate_name} {
            set test_mode [[$inst findITerm $gate_pin] getNet]
            break
        }
    }
}
if {$test_mode eq "NULL"} {
    utl::error FLW 23 "scan_stitch.tcl: no test_mode net from $::env(SCAN_OUT_GATE)"
}

# Stitch
set chains [swap_lone_first_stages $chains $no_end]
set lockups 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set port [expr {$first_port + $chain}]

    # A synchronizer's first stage never feeds a lockup latch, which would
    # put a second reader on the metastable node. Within each run of flops
    # on one clock branch those stages go first, since a lockup follows only
    # the last flop of a run.
    set ordered {}
    foreach run [branch_runs $members] {
        set first {}
        set rest {}
        foreach position $run {
            if {[first_stage [lindex $members $position 0] $no_end]} {
                lappend first [lindex $members $position]
            } else {
                lappend rest [lindex $members $position]
            }
        }
        if {$rest eq {}} {
            utl::warn FLW 24 "scan_stitch.tcl: chain $port has a run of first stages alone, [[lindex $first end 0] getName] feeds a lockup"
        }
        lappend ordered {*}$first {*}$rest
    }
    set members $ordered

    set previous ""
    set previous_branch ""
    set source [port_net "scan_in\[$port\]"]
    set position 0
    foreach member $members {
        lassign $member flop x y
        set branch [clock_branch $flop $x]
        if {$previous ne "" && $branch ne $previous_branch} {
            set source [add_lockup $previous "scan_lockup_${port}_$position" $lockup_master $flop]
            puts $report "$port lockup scan_lockup_${port}_$position"
            incr lockups
        } elseif {$previous ne ""} {
            set source [net_of [$previous findITerm QN]]
        }
        [$flop findITerm SI] connect $source
        puts $report "$port flop [$flop getName]"
        set previous $flop
        set previous_branch $branch
        incr position
    }

    # Every chain leaves through a lockup latch and the test_mode gate
    set tail [add_lockup $previous "scan_lockup_${port}_out" $lockup_master $previous]
    puts $report "$port lockup scan_lockup_${port}_out"
    incr lockups
    set output [port_net "scan_out\[$port\]"]
    free_output $output
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$port"]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $test_mode
    set location [$previous getLocation]
    $gate setLocation [lindex $location 0] [lindex $location 1]
    $gate setPlacementStatus PLACED
    if {[info exists ::env(SCAN_OUT_BUFFER)]} {
        # The port buffers were placed before the chains existed, so the
        # gate gets its own buffer at the pin
        set gated [odb::dbNet_create $block "scan_out_gated_$port"]
        [$gate findITerm Y] connect $gated
        set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $output
        set pin_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
    } else {
        [$gate findITerm Y] connect $output
    }
}
close $report

set lengths [lmap members $chains {llength $members}]
utl::info FLW 22 "scan_stitch.tcl: [llength $flops] flops in $chain_count chains of [join $lengths { }], $lockups lockup latches"

# Supplies of the new cells and of the placer's buffers
global_connect
