# ------------------------------------------------------------------------------
# clock_report.tcl  Clock insertion delay and skew by edge
# ------------------------------------------------------------------------------
# REPORT_DB names the database and REPORT_SDC the mode's constraints. With
# REPORT_SPEF the wires are read from that file, else they are estimated.

source flow/setup.tcl

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set_parasitics

if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach scene {ss ff} {
        read_spef -corner $scene $::env(REPORT_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Interfaces by edge
# ------------------------------------------------------------------------------

set edges {
    left             {in_*}
    right            {wr_*}
    notch_horizontal {done_*}
    notch_vertical   {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
    bottom           {scan_in* scan_out* scan_en test_mode}
}

# ------------------------------------------------------------------------------
# Clock arrival at every register
# ------------------------------------------------------------------------------
# The arrival is midway between the early and late edge, as the port budgets
# take it. Macros and clock gates are left out of the mean.

proc arrivals {clock scene} {
    set ::macro_arrivals {}
    set head "([get_name $clock] ^) r "
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        set is_macro [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            set value [expr {($early + $late) / 2 - $rise}]
            if {$is_macro} {
                dict set ::macro_arrivals [get_full_name $pin] $value
            } else {
                dict set found [get_full_name $pin] $value
            }
        }
    }
    return $found
}

# Clock pins of the registers that start or end a path at the ports
proc clock_pins {inst} {
    set found {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            lappend found [get_full_name $pin]
        }
    }
    return $found
}

proc port_registers {patterns} {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
    }
    set ends {}
    if {[llength $inputs]} {
        lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    set pins {}
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [clock_pins [$pin instance]] {
            dict set pins $clock_pin 1
        }
    }
    dict keys $pins
}

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set at_edge {}
foreach {edge patterns} $edges {
    dict set at_edge $edge [port_registers $patterns]
}

puts [format "%-8s %-6s %-17s %6s %8s %8s %8s %8s %8s %8s" \
    clock scene group registers min_ps mean_ps max_ps skew_ps off_mean window]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set window [expr {max(0.05 * $period, 30.0)}]
    foreach scene {ss ff} {
        set found [arrivals $clock $scene]
        if {![dict size $found]} continue
        lassign [statistics [dict values $found]] count low mean high
        puts [format "%-8s %-6s %-17s %6d %8.1f %8.1f %8.1f %8.1f %8s %8.1f" \
            $name $scene all $count $low $mean $high [expr {$high - $low}] "" $window]
        set ranked [lsort -real -stride 2 -index 1 $found]
        foreach {label list} [list earliest [lrange $ranked 0 5] latest [lrange $ranked end-5 end]] {
            foreach {pin value} $list {
                puts [format "%-8s %-6s %-17s %6s %8.1f  %s" $name $scene $label "" $value $pin]
            }
        }
        dict set at_edge macros [dict keys $::macro_arrivals]
        set found [dict merge $found $::macro_arrivals]
        dict for {edge pins} $at_edge {
            set values {}
            set worst ""
            set worst_off -1
            foreach pin $pins {
                if {![dict exists $found $pin]} continue
                set value [dict get $found $pin]
                lappend values $value
                if {abs($value - $mean) > $worst_off} {
                    set worst_off [expr {abs($value - $mean)}]
                    set worst $pin
                }
            }
            if {![llength $values]} continue
            lassign [statistics $values] edge_count edge_low edge_mean edge_high
            puts [format "%-8s %-6s %-17s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8s  %s" \
                $name $scene $edge $edge_count $edge_low $edge_mean $edge_high [expr {$edge_high - $edge_low}] \
                $worst_off [expr {$edge eq "macros" ? "" : $worst_off <= $window ? "met" : "MISSED"}] $worst]
        }
    }
}

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# Each macro is clocked through its own gate. The table gives the arrival at
# the gate and at the macro's clock pin, against the mean arrival of the
# registers that launch into the macro's pins and of those that capture its
# read data, and the gate's enable check in this mode.

proc mean_arrival {pins found} {
    set values {}
    foreach pin $pins {
        foreach clock_pin [clock_pins [$pin instance]] {
            if {[dict exists $found $clock_pin]} {
                lappend values [dict get $found $clock_pin]
            }
        }
    }
    if {![llength $values]} {
        return [list 0 0.0]
    }
    list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_arrival {pin scene} {
    set rise [sta::time_sta_ui [lindex [[lindex [all_clocks] 0] waveform] 0]]
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc enable_slack {pin kind scene} {
    set paths [find_timing_paths -path_delay $kind -to $pin -scenes $scene]
    if {![llength $paths]} {
        return "unconstrained"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

set mode [file rootname [file tail $::env(REPORT_SDC)]]
set gates {}
foreach cell [get_cells -quiet {*.u_clock_gate.u_cell}] {
    set name [string map {.u_clock_gate.u_cell ""} [get_full_name $cell]]
    if {[llength [get_cells -quiet [string map {[ \\[ ] \\]} $name.u_macro]]]} {
        lappend gates $cell
    }
}
if {![llength $gates]} {
    puts "macro clock gates: none in the database"
} else {
    set clk [get_clocks clk]
    puts ""
    puts [format "%-22s %-6s %8s %8s %9s %9s %9s %9s %9s %9s" \
        macro scene gate_ps macro_ps launch_ps capture_ps to_launch to_capture setup_ps hold_ps]
    foreach scene {ss ff} {
        set found [arrivals $clk $scene]
        foreach gate [lsort [lmap cell $gates { get_full_name $cell }]] {
            set name [string map {.u_clock_gate.u_cell ""} $gate]
            set macro $name.u_macro
            set inputs  [get_pins -filter "direction == input" [string map {[ \\[ ] \\]} $macro]/*]
            set outputs [get_pins -filter "direction == output" [string map {[ \\[ ] \\]} $macro]/*]
            lassign [mean_arrival [get_fanin -to $inputs -startpoints_only -flat] $found] launch_count launch
            lassign [mean_arrival [get_fanout -from $outputs -endpoints_only -flat] $found] capture_count capture
            set gate_at  [pin_arrival [get_pins $gate/CLK] $scene]
            set macro_at [pin_arrival [get_pins $macro/clk] $scene]
            set enable [get_pins $gate/ENA]
            puts [format "%-22s %-6s %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f %9s %9s" \
                $name $scene $gate_at $macro_at $launch $capture \
                [expr {$macro_at - $launch}] [expr {$macro_at - $capture}] \
                [expr {$scene eq "ss" ? [enable_slack $enable max $scene] : ""}] \
                [expr {$scene eq "ff" ? [enable_slack $enable min $scene] : ""}]]
        }
    }
    puts "macro clock gates: [llength $gates] in mode $mode"
}
