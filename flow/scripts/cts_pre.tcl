# Before the clock tree

# Clock wires on M5. The platform's estimate (51 ohm/um) is more than twice
# what M5 gives, and the tree builder would buffer for it.
set_wire_rc -clock -layer M5

# The tree builder puts SRAM clock pins on a macro tree of their own, clocked
# well before the registers. Take them off their nets here and hang them on
# the register tree afterwards (cts_post.tcl).
# The slices at the top stay sinks of the tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 30 "cts_pre.tcl: [llength $::macro_clock_pins] macro clock pins held off the tree"
