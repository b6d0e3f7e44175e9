# vyatka_cce core clock, after the tool's tree: each tap of top_clock_tree.tcl
# is delayed until its registers are clocked with the slices' registers,
# that is at the slice's clk pin plus the slice's own insertion delay, and
# then each early leaf below it

source [file join [file dirname [info script]] top_clock_procs.tcl]

set ::clock_tree_built 1
read_sdc $::env(CCE_SDC_FILE)

# Two rounds: the first from an estimate of one buffer's delay, the second
# to trim what the new wires and loads changed
set ::delay_buffers 0
set buffer_delay 17.0
foreach round {1 2} {
    dict for {tap offset} [arrivals $slice_latency] {
        set count [expr {int(round(abs($offset) / $buffer_delay))}]
        if {$count == 0} {
            continue
        }
        if {$offset > 0} {
            delay_ahead clk_tap_$tap $count
        } elseif {$tap ne "west"} {
            delay_ahead clk_leaf_$tap $count
        }
    }
    balance_leaves $slice_latency
    global_connect
}
dict for {tap offset} [arrivals $slice_latency] {
    utl::info FLW 65 [format "top_clock_balance.tcl: tap %s ends %.1f ps from its target" $tap $offset]
}
utl::info FLW 66 "top_clock_balance.tcl: $::delay_buffers delay buffers"
