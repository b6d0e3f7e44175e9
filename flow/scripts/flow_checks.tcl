# Landing checks on a placed database in one mode: unconstrained endpoints,
# macros placed legally, every supply pin on its net

source [file join [file dirname [info script]] load_view.tcl]

set block [ord::get_db_block]
set failures {}

# Timing setup
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    lappend failures "check_setup in $::env(SIGNOFF_MODE): $setup_report"
}

# Macros fixed inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$inst getName] < [$other getName]
            && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[llength [[$block findNet $net] getSWires]] == 0} {
        lappend failures "$net has no grid"
    }
}

set out [open $::env(CHECK_REPORT) a]
foreach failure $failures {
    puts $out "FAIL $failure"
}
puts $out "$::env(SIGNOFF_MODE): [llength $failures] failures"
close $out
if {[llength $failures]} {
    utl::error FLW 40 "flow_checks.tcl: [llength $failures] failures in $::env(SIGNOFF_MODE), see $::env(CHECK_REPORT)"
}
