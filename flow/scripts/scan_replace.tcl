# Scan flop replacement, DFFHQNx* to SDFHx* of the same size and Vt

# DFFHQNx* has no scan twin with the same pins, so each flop is rebuilt under
# its own name with its nets, and SE joins scan_en. SI stays open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops that stay plain: SCAN_EXCLUDE holds instance patterns (the TAP and
# the reset synchronizers at the top)
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude $::env(SCAN_EXCLUDE)
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set keep 0
    foreach pattern $exclude {
        if {[string match $pattern [$inst getName]]} {
            set keep 1
        }
    }
    if {!$keep} {
        lappend flops [list $inst "SDFHx${size}_ASAP7_75t_$vt"]
    }
}

set replaced 0
foreach entry $flops {
    lassign $entry inst scan_master
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}
utl::info FLW 10 "scan_replace.tcl: $replaced flops replaced by scan flops, [llength $exclude] exclusion patterns"
