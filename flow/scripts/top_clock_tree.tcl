# vyatka_cce core clock, before the tool's tree: a trunk along the south band
# from the west clock pin to the middle of the row, and a balanced binary
# tree from there to a leaf below each slice. Each leaf drives the slice's
# clk pin and a tap for the top's registers in that slice's column, and the
# first leaf also a tap for the shared logic in the west region. The tool
# then builds only the taps' own trees (and the gated, fabric and JTAG
# clocks), and top_clock_balance.tcl delays each tap to meet the slices'
# registers. Every tap shares the trunk and tree with the slices, so the
# top's registers and the slices' registers differ only below a leaf, where
# both are cell delays that track across corners.

source [file join [file dirname [info script]] top_floorplan.tcl]
set ::block $block
set ::dbu $dbu

set ::buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
set clock_port [$::block findBTerm clk]
set port_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [expr {double($port_x) / $::dbu}]

# Trunk and leaves in the south band, and the longest wire one buffer drives
set ::trunk_y 6.48
set ::leaf_y 17.28
set ::longest_span 140.0

proc clock_buffer {name x y input_net} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    set x_dbu [expr {round($x * $::dbu / $::site_width) * $::site_width - [$::buffer_master getWidth] / 2}]
    set y_dbu [expr {round($y * $::dbu / $::row_height) * $::row_height}]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $::block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# Buffers every longest_span or less along a straight run, the last one at
# the end of the run
proc clock_run {prefix x_from x_to y input_net} {
    set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $::longest_span)))}]
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / $count}]
        set net [clock_buffer ${prefix}_$step $x $y $net]
    }
    return $net
}

# Slices by index: clk pin and its x position
set ::slice_pins {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "cce_slice"} {
        continue
    }
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    dict set ::slice_pins $index [list $iterm [expr {double($x) / $::dbu}]]
}

# Binary tree over a group of slices: each half is driven from the group's
# centre to its own centre, so both halves see the same wire and buffers
proc clock_branch {name x_from group input_net} {
    if {[llength $group] == 1} {
        set index [lindex $group 0]
        lassign [dict get $::slice_pins $index] iterm x
        $iterm connect [clock_buffer clk_leaf_$index $x $::leaf_y $input_net]
        clock_buffer clk_tap_$index [expr {$x + 2.0}] $::leaf_y $input_net
        if {$index == 0} {
            clock_buffer clk_tap_west [expr {$::west_region - 4.0}] $::leaf_y $input_net
        }
        return
    }
    set half [expr {[llength $group] / 2}]
    foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] side {west east} {
        set centre 0.0
        foreach index $part {
            set centre [expr {$centre + [lindex [dict get $::slice_pins $index] 1] / [llength $part]}]
        }
        set net [clock_run ${name}_$side $x_from $centre $::trunk_y $input_net]
        clock_branch ${name}_$side $centre $part $net
    }
}

# Register sinks of the core clock, taken off the port net before the tree
# is built from it
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

# Trunk and tree
set ::west_region $west_region
set first [lindex [dict get $::slice_pins 0] 1]
set last [lindex [dict get $::slice_pins 7] 1]
set middle [expr {($first + $last) / 2}]
set root_net [clock_buffer clk_root [expr {$port_x + 1.0}] $::trunk_y $port_net]
set trunk_net [clock_run clk_trunk $port_x $middle $::trunk_y $root_net]
clock_branch clk_tree $middle {0 1 2 3 4 5 6 7} $trunk_net

# Each register goes to the tap of its column: the west tap inside the
# shared region, else the nearest slice's. A cell that the scan stitch
# placed in a region (scan_region) goes to that region's tap, so that its
# chain's lockup latches stand where the taps change.
foreach iterm $sinks {
    set inst [$iterm getInst]
    set region [odb::dbIntProperty_find $inst scan_region]
    if {$region ne "NULL"} {
        set index [$region getValue]
        $iterm connect [$::block findNet clk_tap_[expr {$index < 0 ? "west" : $index}]_out]
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $::dbu}]
    set tap west
    if {$x > $west_region} {
        set best 1e9
        dict for {index entry} $::slice_pins {
            set distance [expr {abs($x - [lindex $entry 1])}]
            if {$distance < $best} {
                set best $distance
                set tap $index
            }
        }
    }
    $iterm connect [$::block findNet clk_tap_${tap}_out]
}
global_connect

# The tool builds trees below the taps, each gated clock and the other two
# clocks only. A net behind a clock gate gets a tree only if it is listed.
set roots {}
foreach net [$::block getNets] {
    if {[string match clk_tap_*_out [$net getName]]} {
        lappend roots [$net getName]
    }
}
foreach port {hclk tck} {
    lappend roots [[[$::block findBTerm $port] getNet] getName]
}
foreach inst [$::block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
        lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
}
# Without a cluster size or diameter the tool clusters by the buffer's
# maximum load, and BUFx24 then drove 18 bus-stage flops strung over 57 um
# of the south band, 68.8 ps of slew at typical against 60 (run T9b).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -repair_clock_nets -clk_nets [join $roots " "]]
utl::info FLW 60 "top_clock_tree.tcl: [dict size $::slice_pins] slices on the designed tree, [llength $sinks] core clock sinks on 9 taps, [llength $roots] roots for the tool"
