# vyatka_cce core clock after global routing, and on the routed strip from
# extracted parasitics, at the slow corner. The tree was balanced on
# placement estimates, and routing put the slices' clk pins up to 79 ps
# apart (run T7), which the port registers of the strip cannot absorb.
# Every slice's leaf is delayed to the latest slice pin, or later where a
# tap's registers are late, then every tap's registers to the slices'
# registers, then every early leaf of a tap's tree.

source [file join [file dirname [info script]] top_clock_procs.tcl]

# Numbered after every delay buffer that the tree already has
set first_buffer 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_delay_([0-9]+)$} [$inst getName] -> number]} {
        set first_buffer [expr {max($first_buffer, $number)}]
    }
}
set ::delay_buffers $first_buffer
set buffer_delay 17.0
# After global routing, the changed clock nets are routed again before each
# round; on the routed database they keep placement estimates.
foreach round {1 2} {
    if {[info exists ::clock_estimate]} {
        eval $::clock_estimate
    }
    # A tap whose registers are later than their slice's registers holds
    # every leaf back by as much, since the taps are only ever delayed
    set late 0.0
    dict for {tap offset} [arrivals $slice_latency 0] {
        set late [expr {max($late, -$offset)}]
    }
    set pins [slice_pin_arrivals]
    set latest [expr {[tcl::mathfunc::max {*}[dict values $pins]] + $late}]
    dict for {index arrival} $pins {
        set count [expr {int(round(($latest - $arrival) / $buffer_delay))}]
        if {$count > 0} {
            delay_ahead clk_leaf_$index $count
        }
    }
    if {[info exists ::clock_estimate]} {
        eval $::clock_estimate
    }
    dict for {tap offset} [arrivals $slice_latency 0] {
        set count [expr {int(round($offset / $buffer_delay))}]
        if {$count > 0} {
            delay_ahead clk_tap_$tap $count
        }
    }
    if {[info exists ::clock_estimate]} {
        eval $::clock_estimate
    }
    balance_leaves $slice_latency 0
    global_connect
}
if {[info exists ::clock_estimate]} {
    eval $::clock_estimate
}
set pins [slice_pin_arrivals]
utl::info FLW 67 [format "top_clock_eco.tcl: slice clk pins from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]]]
dict for {tap offset} [arrivals $slice_latency 0] {
    utl::info FLW 68 [format "top_clock_eco.tcl: tap %s ends %.1f ps from its target" $tap $offset]
}
utl::info FLW 69 "top_clock_eco.tcl: [expr {$::delay_buffers - $first_buffer}] delay buffers"
