# South-band bus pipeline, spread between the west region and each slice

# Every cce_bus_stage instance is a few parallel chains of register stages.
# A chain between two fixed ends has the same wire length wherever its
# stages sit, so the placer tends to bunch them and leave one long wire of
# up to 1.4 mm. Each stage is set here at its share of the distance, in the
# south band, and held there through global placement (bus_stages_release
# lets it go again for detailed placement).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stages $::env(BUS_STAGES)
set west_end [expr {round($::env(SCAN_WEST_EDGE) * $dbu)}]
set band_top [expr {round($::env(BUS_BAND_TOP) * $dbu)}]

# Groups by instance path, and the flops of each
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*_stage)/} [$inst getName] -> group] && [string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend groups $group $inst
    }
}

# The flop that drives a pin, through buffers and inverters
proc driving_inst {iterm} {
    while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
    return NULL
}

# Depth of each flop in its chain, and which end is fed by the slice
proc chain_depths {members} {
    set depth {}
    set pending $members
    while {[llength $pending]} {
        set next {}
        foreach flop $pending {
            set source [driving_inst [$flop findITerm D]]
            if {$source eq "NULL" || $source ni $members} {
                dict set depth $flop 0
            } elseif {[dict exists $depth $source]} {
                dict set depth $flop [expr {[dict get $depth $source] + 1}]
            } else {
                lappend next $flop
            }
        }
        if {[llength $next] == [llength $pending]} {
            break
        }
        set pending $next
    }
    return $depth
}

# Slice ends, by the slice index in the group name
set slice_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cce_slice" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        set box [$inst getBBox]
        dict set slice_x $index [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

# Free sites of the band rows, as taken intervals per row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_top} {
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
}
set rows [lsort -integer -index 0 $rows]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getBBox] yMax] <= $band_top} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc is_free {taken y x0 x1} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# Nearest free place in the band for a cell of the given width
proc band_place {rows taken_name target width} {
    upvar 1 $taken_name taken
    for {set step 0} {$step < 4000} {incr step} {
        foreach row $rows {
            lassign $row y x_min x_max site orientation
            foreach sign {1 -1} {
                set x [expr {$x_min + (($target - $x_min) / $site + $sign * $step) * $site}]
                if {$x >= $x_min && $x + $width <= $x_max && [is_free $taken $y $x [expr {$x + $width}]]} {
                    dict lappend taken $y [list $x [expr {$x + $width}]]
                    return [list $x $y $orientation]
                }
            }
        }
    }
    return {}
}

set held {}
dict for {group members} $groups {
    if {![regexp {\[([0-9]+)\\?\]} $group -> index] || ![dict exists $slice_x $index]} {
        continue
    }
    set depth [chain_depths $members]
    set first [lindex $members 0]
    foreach flop $members {
        if {[dict get $depth $flop] == 0} {
            set first $flop
            break
        }
    }
    set source [driving_inst [$first findITerm D]]
    set from_slice [expr {$source ne "NULL" && [[$source getMaster] getName] eq "cce_slice"}]
    set slice_end [dict get $slice_x $index]
    foreach flop $members {
        set share [expr {([dict get $depth $flop] + 0.5) / $stages}]
        if {$from_slice} {
            set share [expr {1.0 - $share}]
        }
        set target [expr {round($west_end + $share * ($slice_end - $west_end))}]
        set place [band_place $rows taken $target [[$flop getMaster] getWidth]]
        if {[llength $place]} {
            lassign $place x y orientation
            $flop setLocation $x $y
            $flop setOrient $orientation
            $flop setPlacementStatus LOCKED
            lappend held [$flop getName]
        }
    }
}
set ::bus_stage_flops $held
utl::info FLW 60 "top_bus_stages.tcl: [llength $held] bus-stage flops held in the south band"
