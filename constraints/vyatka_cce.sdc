# vyatka_cce constraints for the modes func, shift and bist (ps, fF)

# The sign-off run names the mode. The flow reads this file without one and
# gets func with scan_en left free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set top_mode $::env(SIGNOFF_MODE)
} else {
    set top_mode flow
}
if {$top_mode ni {func shift bist flow}} {
    error "vyatka_cce.sdc: unknown mode $top_mode"
}

# Clocks, all three asynchronous to each other
if {$top_mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
    set core_setup_uncertainty 300
    set fabric_setup_uncertainty 300
} else {
    set core_period 1000
    set fabric_period 2500
    set core_setup_uncertainty 30
    set fabric_setup_uncertainty 75
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {$top_mode eq "shift"} {
    # The tester drives clk and hclk from one source in scan shift, so hclk
    # is timed as a copy of clk at its own pin, with its own tree after it.
    create_generated_clock -name hclk -source [get_ports clk] -divide_by 1 [get_ports hclk]
} else {
    create_clock -name hclk -period $fabric_period [get_ports hclk]
}
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 600 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate

# Test mode and BIST select are registers of the TAP and of the BIST
# controller, held by case analysis on the leaf output pin with that pin's
# polarity (QN on these flops)
proc hold_register {value pattern} {
    set registers {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend registers $cell
        }
    }
    set pins [get_pins -of_objects $registers -filter "direction == output"]
    if {[llength $pins] != 1} {
        error "vyatka_cce.sdc: $pattern matches [llength $pins] register outputs"
    }
    if {[get_property $pins lib_pin_name] eq "QN"} {
        set value [expr {!$value}]
    }
    set_case_analysis $value $pins ;# the mode's value, from the call below
}

# Mode, each held by case analysis
switch $top_mode {
    func {
        # Functional capture. BIST select stays live, so both sides of the
        # macro muxes and the switch itself are timed.
        hold_register 0 {u_tap/test_mode*} ;# scan off, scan_out held low
        set_case_analysis 0 [get_ports scan_en] ;# scan off
    }
    shift {
        # scan_en stays free, so its change is timed to every scan flop and
        # clock-gate test enable, within the shift cycle and for hold.
        hold_register 1 {u_tap/test_mode*} ;# scan shift from the tester
    }
    bist {
        hold_register 0 {u_tap/test_mode*} ;# scan off, scan_out held low
        set_case_analysis 0 [get_ports scan_en] ;# scan off
        hold_register 1 {u_mbist/bist_mode*} ;# at-speed BIST, macro muxes on the BIST side
    }
    flow {
        # Implementation only: scan_en stays free so that the scan paths get
        # hold repair, and its setup is timed at the shift cycle (below).
        hold_register 0 {u_tap/test_mode*} ;# scan_out held low as in func
    }
}

# Drivers and loads
if {![info exists ::env(CCE_ABSTRACT)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers. In a session
# with one corner (sign-off, flat timing) they count from that mean as a
# number, so that the launch or capture outside takes no derate of the
# strip's own tree of about 1 ns. A session with both corners (the flow's
# repairs) can't hold one number for each, so it counts from the register
# nearest the mean, and each value takes back the difference between that
# register's arrival and the mean: exact for setup at the slow corner and
# hold at the fast one. The timer takes the reference register's late
# arrival for every setup check and its early arrival for every hold check,
# on the outside launch of an input and on the outside capture of an output
# alike, so an input's value takes the difference with one sign and an
# output's with the other. Left out, the derate cost run T10's first tree
# stage about 60 ps of setup and 28 ps of hold on every port path, and the
# hold buffers that followed.
source /opt/signoff/sdc.tcl
proc port_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set values [lmap mean [dict values $means] {sta::time_sta_ui $mean}]
    if {[llength $values] == 1} {
        # The strip's own registers only, as in the strip's sign-off, where
        # the slices are blocks. In flat timing the slices' registers are
        # leaf cells too, and their later mean moved every port budget of
        # run T11's flat check away from the sign-off's (-9.2 ps of hold on
        # meta_data at the fast corner).
        set own {}
        dict for {pin corners} $pins {
            if {![string match {g_slice\[*\].u_slice/*} [get_full_name $pin]]} {
                lappend own [lindex [dict values $corners] 0]
            }
        }
        set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
        return [dict create words [list -clock $clock] input_max $mean input_min $mean output_max [expr {-$mean}] output_min [expr {-$mean}]]
    }
    set words [at_mean_arrival $clock]
    if {![llength $values]} {
        return [dict create words $words input_max 0.0 input_min 0.0 output_max 0.0 output_min 0.0]
    }
    # The reference register's late arrival at the slow corner and early
    # arrival at the fast one, against the mean there
    set slow [lindex [lsort -real -stride 2 -index 1 $means] end-1]
    set fast [lindex [lsort -real -stride 2 -index 1 $means] 0]
    set vertex [lindex [[lindex $words end] vertices] 0]
    set late [dict get [::clock_arrival::edges $vertex rise max] [list $name $slow rise]]
    set early [dict get [::clock_arrival::edges $vertex rise min] [list $name $fast rise]]
    set setup [sta::time_sta_ui [expr {$late - [dict get $means $slow]}]]
    set hold [sta::time_sta_ui [expr {$early - [dict get $means $fast]}]]
    return [dict create words $words input_max [expr {-$setup}] input_min [expr {-$hold}] output_max $setup output_min $hold]
}
proc input_budget {reference side ps ports args} {
    set_input_delay {*}[dict get $reference words] $side [expr {$ps + [dict get $reference input_[string range $side 1 end]]}] {*}$args $ports
}
proc output_budget {reference side ps ports} {
    set_output_delay {*}[dict get $reference words] $side [expr {$ps + [dict get $reference output_[string range $side 1 end]]}] $ports
}
set core_clock [port_reference clk]
set fabric_clock [port_reference hclk]

# Outside delay of a port, or 40% of its clock's period in shift
proc top_outside {ps period} {
    if {$::top_mode eq "shift"} {
        return [expr {0.4 * $period}]
    }
    return $ps
}

# Render backend, north edge
set rb_inputs [get_ports {rb_valid[*] rb_data[*]}]
input_budget $core_clock -max [top_outside 450 $core_period] $rb_inputs
input_budget $core_clock -min 0 $rb_inputs
output_budget $core_clock -max [top_outside 400 $core_period] [get_ports {rb_ready[*]}]
output_budget $core_clock -min 0 [get_ports {rb_ready[*]}]

# Compressed stream toward L2, south edge
set cs_outputs [get_ports {cs_valid[*] cs_last[*] cs_restart[*] cs_data[*]}]
output_budget $core_clock -max [top_outside 400 $core_period] $cs_outputs
output_budget $core_clock -min 0 $cs_outputs
input_budget $core_clock -max [top_outside 400 $core_period] [get_ports {cs_ready[*]}]
input_budget $core_clock -min 0 [get_ports {cs_ready[*]}]

# Metadata toward a distant L2 slice, south edge
output_budget $core_clock -max [top_outside 500 $core_period] [get_ports {meta_valid meta_data[*]}]
output_budget $core_clock -min 0 [get_ports {meta_valid meta_data[*]}]
input_budget $core_clock -max [top_outside 500 $core_period] [get_ports meta_ready]
input_budget $core_clock -min 0 [get_ports meta_ready]

# AHB-Lite on the fabric clock, west edge
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
input_budget $fabric_clock -max [top_outside 1100 $fabric_period] $ahb_inputs
input_budget $fabric_clock -min 0 $ahb_inputs
output_budget $fabric_clock -max [top_outside 1100 $fabric_period] $ahb_outputs
output_budget $fabric_clock -min 0 $ahb_outputs

# JTAG, west edge, timed from the TCK pin that the tester sees
set_input_delay -clock tck -max 8000 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 8000 [get_ports tdo]
set_output_delay -clock tck -min 0 [get_ports tdo]

# Scan, south edge below each slice and the west region. Outside shift,
# scan_out is held low by test_mode.
set scan_inputs [get_ports {scan_in[*]}]
input_budget $core_clock -max [top_outside 450 $core_period] $scan_inputs
input_budget $core_clock -min 0 $scan_inputs
output_budget $core_clock -max [top_outside 400 $core_period] [get_ports {scan_out[*]}]
output_budget $core_clock -min 0 [get_ports {scan_out[*]}]
if {$top_mode ne "shift"} {
    # scan_in reaches only scan-flop SI pins, which scan_en = 0 deselects
    # outside shift; the liberty's SI check ignores the case, so its setup
    # is cut here and its hold kept.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Scan enable. The tester changes scan_en only between shift cycles, with
# clk and hclk both at 10 ns from one source, and its budget in shift is
# 40% of that cycle against the core clock. Since hclk is clk's copy in
# shift, the register block's scan flops take it as a path of one clock.
# Timed as a crossing under the bound of one core period, a 4 ns budget
# outside could not meet it (run T12: -5.0 ns).
set scan_enable [get_ports scan_en]
if {$top_mode in {func bist}} {
    input_budget $core_clock -max 450 $scan_enable
    input_budget $core_clock -min 0 $scan_enable
} elseif {$top_mode eq "shift"} {
    input_budget $core_clock -max 4000 $scan_enable
    input_budget $core_clock -min 0 $scan_enable
} else {
    # The flow runs the clocks at their functional periods. scan_en is
    # timed there at the shift cycle, by a multicycle of 10, with the shift
    # budget and the difference between the shift and functional setup
    # uncertainties outside, so that the flow repairs the setup that
    # sign-off checks in shift (run T11: about 3.3 ns of slew buffers along
    # the south band, -727 ps into slice 7). The netlist scan bench asserts
    # that scan_en changes only between clk edges 10 ns apart. The crossing
    # into the register block's scan flops is left out of repair, because
    # no repair can meet it (above).
    input_budget $core_clock -max [expr {4000 + 300 - $core_setup_uncertainty}] $scan_enable
    input_budget $core_clock -min 0 $scan_enable
    set_multicycle_path -setup 10 -from $scan_enable -to [get_clocks clk]
    set_multicycle_path -hold 9 -from $scan_enable -to [get_clocks clk]
    set_false_path -from $scan_enable -to [get_clocks hclk] ;# flow only, as above
}

# Inputs that end in a slice, in the flow only. Flat timing derates the
# slice's own clock tree by 5% on the capture side of their hold checks,
# which the slice's timing view leaves out, and read them 10 to 12 ps worse
# than the strip's sign-off (run T11: scan_in[54] into slice 6 at -20.4 ps
# flat, -10.2 ps at sign-off). The flow repairs their hold with 12 ps more.
if {$top_mode eq "flow"} {
    set slice_inputs [get_ports {rb_valid[*] rb_data[*] cs_ready[*]}]
    foreach port [get_ports {scan_in[*]}] {
        if {[regexp {\[([0-9]+)\]} [get_full_name $port] -> bit] && $bit < 64} {
            lappend slice_inputs $port
        }
    }
    input_budget $core_clock -min -12 $slice_inputs
}

# Slice scan outputs outside shift
if {$top_mode in {func bist flow}} {
    set slice_cells [get_cells -filter "ref_name == cce_slice" *]
    set slice_scan_outs [get_pins -of_objects $slice_cells -filter "lib_pin_name =~ scan_out*"]
    # Each slice holds its scan_out low through test_mode, which is 0 here,
    # but its timing view keeps the lockup latch's arc to scan_out.
    set_false_path -through $slice_scan_outs
}

# Crossings between the three clocks
foreach launch {clk hclk tck} {
    foreach capture {clk hclk tck} {
        if {$launch eq $capture} {
            continue
        }
        if {$top_mode eq "shift" && "$launch $capture" in {{clk hclk} {hclk clk}}} {
            continue
        }
        # Every path between two clocks passes a synchronizer or a handshake
        # whose data is held stable: a bound of one core period, no hold.
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture] ;# crossing, as above
    }
}

# Crossings from the fabric clock in shift. With clk and hclk from one
# source these paths are timed as if one edge launched and captured them,
# but each ends at a flop's D input, which scan_en deselects in every shift
# cycle, and in a capture cycle the tester pulses clk or hclk, never both.
# Their hold is not checked in shift (run T12: 19 endpoints into
# u_regs/meta_idle and the acknowledge synchronizers at -769 ps, because
# the core clock's tree is about 800 ps longer than the fabric clock's at
# the slow corner).
# Scan paths end at SI or at a lockup latch and keep their hold check.
if {$top_mode eq "shift"} {
    set core_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "lib_pin_name == D"]
    set_false_path -hold -from [get_clocks hclk] -to $core_data_pins ;# D deselected in shift, one clock a capture
}

# Resets
# The fabric releases hresetn on an hclk edge, and the held-transfer flop
# in the register block takes the first transfer after it, so the release
# gets the AHB-Lite budget and its recovery and removal are timed.
input_budget $fabric_clock -max [top_outside 1100 $fabric_period] [get_ports hresetn]
input_budget $fabric_clock -min 0 [get_ports hresetn]

set async_resets [get_ports {rst_n trst_n}]
# Asserted asynchronously and released through a synchronizer, or for
# trst_n directly with TMS high: a bound of one core period, no removal.
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets ;# asynchronous reset, as above

