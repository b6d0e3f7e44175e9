# Before the clock tree

# Clock wires on M5. The platform's estimate (51 ohm/um) is more than twice
# what M5 gives, and the tree builder would buffer for it.
set_wire_rc -clock -layer M5

# The tree builder puts SRAM clock pins on a macro tree of their own, clocked
# well before the registers. Each SRAM has a clock gate of its own in the RTL,
# so take the SRAM's pins and its gate off their nets here, and hang the gate
# on the register tree afterwards with a buffer to the pins (cts_post.tcl).
# The slices at the top stay sinks of the tree.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    set pins {}
    set gated_net ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend pins [[$iterm getMTerm] getName]
            set gated_net $net
            $iterm disconnect
        }
    }
    if {$gated_net eq ""} {
        continue
    }

    # The gate must drive this SRAM alone, or the others would lose their clock
    set driver [$gated_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 32 "cts_pre.tcl: the clock of [$inst getName] does not come from a clock gate"
    }
    if {[llength [$gated_net getITerms]] != 1} {
        utl::error FLW 33 "cts_pre.tcl: the clock gate of [$inst getName] has other loads"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    set root [$gate_clock getNet]
    $gate_clock disconnect
    lappend ::macro_clocks [list [$inst getName] $pins [$gate getName] [$gated_net getName] [$root getName]]
}
utl::info FLW 30 "cts_pre.tcl: [llength $::macro_clocks] SRAM clock gates held off the tree"
