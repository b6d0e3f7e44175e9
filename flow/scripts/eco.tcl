# ECO on the routed database: slew, capacitance, hold and setup misses that
# remain after detailed routing, repaired on extracted parasitics and routed
# again in place

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics from eco_extract.tcl, read for each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick on the parasitics loaded at the time. Read
# before the SPEF, they picked a lockup latch on a long clock wire and took
# half of the derate credit, which cost run T10's port paths 45 ps
# (runs/top-correlation.rst).
read_sdc $::env(CCE_SDC_FILE)
set_propagated_clock [all_clocks]

# Hold is repaired to a small margin of its own here, not to the flow's,
# which most endpoints of a routed block are below by design. The slice
# keeps 5 ps, because flat timing reads hold inside it a few ps worse.
set ::hold_margin [expr {$::env(DESIGN_NAME) eq "cce_slice" ? 5 : 0}]
proc report_misses {label} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 80 "eco.tcl: $label: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slew slew and $cap capacitance misses"
    return [expr {$setup < 0 || $hold < $::hold_margin || $slew > 0 || $cap > 0}]
}

set misses [report_misses "before"]

# Output ports that a gate drives with no buffer between
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
        lappend unbuffered $bterm
    }
}
utl::info FLW 81 "eco.tcl: [llength $unbuffered] output ports without a buffer"

# Clock leaves near the clock-pin slew limit. Sign-off holds every clock
# pin to 60 ps at the typical corner, about 6% under the slow corner's slew
# on run S9, whose gated leaf of 20 flops in u_delta read 60.6 ps at typical
# and 64.2 ps at the slow corner. The SLVT flavor of its BUFx24 took it only
# to 60.0 ps, because the wire sets the slew. So a leaf whose clock pins
# read over 57 ps at the slow corner is split: a twin of its buffer on the
# same input takes the half of the sinks on one side, and each buffer
# stands at the middle of its sinks.
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= 57.0} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
        dict set slow_leaves [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
    }
}
# Slice leaves with a register far from the buffer. The full route below can
# run that one wire another way: in run S12 a flop 45 um from its leaf buffer
# read 41.8 ps at the slow corner before this stage's route and 67.8 ps after
# it. Such sinks get a twin of the buffer among them. The strip's tree already
# splits every leaf wider than 30 um.
set far_leaves {}
if {$::env(DESIGN_NAME) ne "vyatka_cce"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] bx by
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(SDFH|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $bx) + abs($y - $by) > 40 * [$block getDbUnitsPerMicron]} {
                lappend far [list $x $y $iterm]
            }
        }
        if {[llength $far]} {
            dict set far_leaves [[$driver getInst] getName] $far
        }
    }
}

if {!$misses && [llength $unbuffered] == 0 && ![dict size $slow_leaves] && ![dict size $far_leaves] && $::env(DESIGN_NAME) ne "vyatka_cce"} {
    utl::info FLW 82 "eco.tcl: nothing to repair, the routed database is kept"
    file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/5_route.odb
    exit
}

# Cells and masters before the edits
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# A net that the repair changes loses its extracted parasitics and is
# estimated from its placement. The extraction after routing judges the
# result, in scan shift's constraints, which the last repair left loaded.
remove_fillers
est::set_parasitics_src placement

set_dont_use $::env(DONT_USE_CELLS)

# Leaves over the clock-pin slew limit, split
set split_leaves 0
foreach name [dict keys $slow_leaves] {
    set inst [$block findInst $name]
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        utl::warn FLW 94 "eco.tcl: $name drives clock pins over 57 ps and is no buffer to split"
        continue
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set sorted [lsort -integer -index 0 $sinks]
    set half [expr {[llength $sorted] / 2}]
    set twin [odb::dbInst_create $block [$inst getMaster] eco_clock_split_$split_leaves]
    [$twin findITerm A] connect [$input getNet]
    set net [odb::dbNet_create $block eco_clock_split_net_$split_leaves]
    $net setSigType CLOCK
    [$twin findITerm Y] connect $net
    foreach sink [lrange $sorted $half end] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
    foreach part [list [list $inst [lrange $sorted 0 [expr {$half - 1}]]] [list $twin [lrange $sorted $half end]]] {
        lassign $part buffer group
        set x [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    dict unset placed $name
    incr split_leaves
    utl::info FLW 93 "eco.tcl: clock leaf of $name split, [expr {[llength $sorted] - $half}] of [llength $sorted] sinks to eco_clock_split_[expr {$split_leaves - 1}]"
}

# Far sinks, moved to a twin of their leaf buffer at their middle
foreach name [dict keys $far_leaves] {
    set inst [$block findInst $name]
    set far [dict get $far_leaves $name]
    set twin [odb::dbInst_create $block [$inst getMaster] eco_clock_split_$split_leaves]
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block eco_clock_split_net_$split_leaves]
    $net setSigType CLOCK
    [$twin findITerm Y] connect $net
    foreach sink $far {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap sink $far {lindex $sink 0}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]))}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr split_leaves
    utl::info FLW 95 "eco.tcl: [llength $far] sinks of $name over 40 um away moved to eco_clock_split_[expr {$split_leaves - 1}]"
}

# The strip's own steps, which count as edits
set ::level_edits 0
if {$::env(DESIGN_NAME) eq "vyatka_cce"} {
    source [file join [file dirname [info script]] top_eco.tcl]
}

if {!$misses && [llength $unbuffered] == 0 && !$split_leaves && $::level_edits == 0} {
    utl::info FLW 82 "eco.tcl: nothing to repair, the routed database is kept"
    file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/5_route.odb
    exit
}

foreach bterm $unbuffered {
    set net [$bterm getNet]
    set name [$bterm getName]
    set driver [$net getFirstOutput]
    $driver disconnect
    set inner [odb::dbNet_create $block "eco_port_[regsub -all {[][]} $name _]"]
    $driver connect $inner
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "eco_port_buffer_[regsub -all {[][]} $name _]"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect

# The SRAM inputs need their hold at every corner; the HB delay cells do it
# in one or two cells
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
# The timer skips nets that case analysis holds, and every mode holds
# test_mode. Its net still switches when the mode changes and sign-off holds
# it to the slew limit, so it is repaired with the case lifted.
foreach cell [all_registers -cells] {
    if {[string match u_tap/test_mode* [get_full_name $cell]]} {
        unset_case_analysis [get_pins -of_objects $cell -filter "direction == output"]
    }
}
repair_design_helper
read_sdc $::env(CCE_SDC_FILE)
repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations -verbose
repair_timing -setup -verbose

# Hold in scan shift, where test_mode is held at 1 and a few TAP paths are
# sensitized that the flow's mode keeps constant. Exceptions of the flow's
# mode stay in place in this pass, which repairs hold only.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(CCE_SDC_FILE)
repair_timing -hold -hold_margin $::hold_margin -verbose

# Only new and resized cells move
set moved_ok {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list PLACED [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend moved_ok $inst
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $moved_ok {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal wire is removed and the level is routed again in full on new
# global routes. In place, the router stopped on DRT-1231 at a pin of a cell
# that the ECO had left alone (runs T8 and T10), and a trial on T10's edits
# had only a third of its first pass done after 30 minutes on four threads,
# against about 70 minutes for the strip's whole route on ten.
set torn 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr torn
    }
}
utl::info FLW 83 "eco.tcl: $torn nets to route again"

if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Antennas as the flow's own stages repair them, after global and after
# detailed routing
if {!$::env(SKIP_ANTENNA_REPAIR) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement -verbose
}

# The flow's own router settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 1
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
}

# A route that ends with violations does not replace a clean one
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations > 0} {
    utl::warn FLW 86 "eco.tcl: detailed routing ended with $violations violations, the routed database is kept without the ECO"
    file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/5_route.odb
    exit
}
if {[info exists ::env(FILL_CELLS)]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Judged once the database is written, since the extractor reorders its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_misses "after, shift"
