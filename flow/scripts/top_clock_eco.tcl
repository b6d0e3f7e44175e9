# vyatka_cce core clock on the routed strip, from extracted parasitics at the
# slow corner. The tree was balanced on placement estimates, and routing put
# the slices' clk pins up to 79 ps apart (run T7), which the port registers
# of the strip cannot absorb. Every slice's leaf is delayed to the latest
# slice pin, then every tap's registers to the slices' registers.

source [file join [file dirname [info script]] top_clock_procs.tcl]

# Numbered after the clock tree's own delay buffers
set ::delay_buffers 1000
set buffer_delay 17.0
foreach round {1 2} {
    set pins [slice_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
    dict for {index arrival} $pins {
        set count [expr {int(round(($latest - $arrival) / $buffer_delay))}]
        if {$count > 0} {
            delay_ahead clk_leaf_$index $count
        }
    }
    dict for {tap offset} [arrivals $slice_latency 0] {
        set count [expr {int(round($offset / $buffer_delay))}]
        if {$count > 0} {
            delay_ahead clk_tap_$tap $count
        }
    }
    global_connect
}
set pins [slice_pin_arrivals]
utl::info FLW 67 [format "top_clock_eco.tcl: slice clk pins from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]]]
dict for {tap offset} [arrivals $slice_latency 0] {
    utl::info FLW 68 [format "top_clock_eco.tcl: tap %s ends %.1f ps from its target" $tap $offset]
}
utl::info FLW 69 "top_clock_eco.tcl: [expr {$::delay_buffers - 1000}] delay buffers"
