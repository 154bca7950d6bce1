# ------------------------------------------------------------------------------
# liberty_readback.tcl  Port arcs of a timing view against the budgets
# ------------------------------------------------------------------------------

source flow/kit.tcl

set library $::env(READBACK_LIB)
set corner  $::env(READBACK_CORNER)

read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
read_liberty $library
read_verilog tests/cases/liberty_readback/chip.v
link_design chip

# ------------------------------------------------------------------------------
# Clocks, driver and load of the constraints
# ------------------------------------------------------------------------------

# The core period and port budgets are those of the grade in DSER_GRADE.
source constraints/grade.sdc

set period(clk)     $core_period
set period(reg_clk) 5000
set setup_uncertainty 35
set hold_uncertainty  8

create_clock -name clk     -period $period(clk)     [get_ports clk]
create_clock -name reg_clk -period $period(reg_clk) [get_ports reg_clk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Mean clock arrival inside the block
# ------------------------------------------------------------------------------
# The budgets count from the registers' mean clock arrival. The view gives the
# tree's earliest and latest arrival at each clock pin, and their midpoint at
# the smallest slew stands for the mean. The timer keeps these groups off its
# graph, so they are read from the file.

set file [open $library]
set text [read $file]
close $file

proc tree_delay {clock type} {
    global text
    set start [string first "pin(\"$clock\")" $text]
    set group [string first "timing_type : $type" $text $start]
    if {$start < 0 || $group < 0 || ![regexp -start $group {values\("([-0-9.]+)} $text -> value]} {
        error "readback: no $type on $clock in the view"
    }
    return $value
}

foreach clock {clk reg_clk} {
    set mean($clock) [expr {([tree_delay $clock min_clock_tree_path] + [tree_delay $clock max_clock_tree_path]) / 2.0}]
    puts [format "readback: %s %-7s mean clock arrival %7.1f ps" $corner $clock $mean($clock)]
}

# ------------------------------------------------------------------------------
# One input and one output of each interface
# ------------------------------------------------------------------------------
# External delays of the constraints, in the func mode in which the chip runs.

set test_delay [expr {$core_period / 2}]

set samples [subst -nocommands {
    ingress      in_data[0]     clk      $ingress_delay
    ingress      in_ready       clk      $ingress_delay
    write        wr_ready       clk      $write_delay
    write        wr_data[0]     clk      $write_delay
    completion   done_ready     clk      $completion_delay
    completion   done_valid     clk      $completion_delay
    register     reg_wdata[0]   reg_clk  2500
    register     reg_rdata[0]   reg_clk  2500
    test         scan_in[0]     clk      $test_delay
    test         scan_out[0]    clk      $test_delay
}]

# The arcs between the clock pin and a port of the block, in ps, by role.
# Every arc must start at the rising clock edge.
proc arcs {clock port} {
    set values {}
    foreach edge [get_timing_edges -from [get_pins u_dser/$clock] -to [get_pins u_dser/$port]] {
        foreach arc [$edge timing_arcs] {
            set role [$arc role]
            if {[$arc from_edge_name] ne "rise"} {
                lappend values wrong_edge [$arc from_edge_name]
                continue
            }
            foreach delay [$edge arc_delays $arc] {
                dict lappend values $role [expr {$delay * 1e12}]
            }
        }
    }
    return $values
}

proc worst {values role extreme} {
    if {![dict exists $values $role]} {
        return ""
    }
    tcl::mathfunc::$extreme {*}[dict get $values $role]
}

# Delays are found once, so that the arcs carry the driver's slew and the load.
sta::find_delays

set failed 0
foreach {interface port clock budget} $samples {
    set values [arcs $clock $port]
    set direction [get_property [get_ports $port] direction]
    set reference $mean($clock)

    # An input has setup and hold checks against the rising edge. An output
    # has a clock-to-output arc from it. Limits follow from the external delay
    # counted from the mean arrival.
    if {$direction eq "input"} {
        set kind  "setup_rising"
        set value [worst $values setup max]
        set limit [expr {$period($clock) - $setup_uncertainty - $budget - $reference}]
        set early [worst $values hold max]
        set early_limit [expr {$reference - $hold_uncertainty}]
    } else {
        set kind  "rising_edge"
        set value [worst $values "Reg Clk to Q" max]
        set limit [expr {$period($clock) - $setup_uncertainty - $budget + $reference}]
        set early [worst $values "Reg Clk to Q" min]
        set early_limit [expr {$reference + $hold_uncertainty}]
    }

    if {[dict exists $values wrong_edge] || $value eq "" || $early eq ""} {
        puts [format "readback: %s %-10s %-13s %-7s no %s arc from the rising %s" $corner $interface $port $direction $kind $clock]
        incr failed
        continue
    }

    # The late figure must stay below its limit. The early one must stay
    # below it for a hold check and above it for an output.
    set margin [expr {$limit - $value}]
    set early_margin [expr {$direction eq "input" ? $early_limit - $early : $early - $early_limit}]
    set verdict ok
    if {$margin < 0 || $early_margin < 0} {
        set verdict FAIL
        incr failed
    }
    puts [format "readback: %s %-10s %-13s %-12s late %7.1f limit %7.1f margin %7.1f  early %7.1f limit %7.1f margin %7.1f  %s" \
        $corner $interface $port $kind $value $limit $margin $early $early_limit $early_margin $verdict]
}

if {$failed} {
    puts "readback: FAIL, $failed of [expr {[llength $samples] / 4}] arcs"
    exit 1
}
puts "readback: PASS, [expr {[llength $samples] / 4}] arcs"
