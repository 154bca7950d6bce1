# ------------------------------------------------------------------------------
# window_power.tcl  Power of the routed block over a dumped window
# ------------------------------------------------------------------------------

source flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(POWER_OUT)

# ------------------------------------------------------------------------------
# Libraries, layout and parasitics at TT
# ------------------------------------------------------------------------------

foreach library [concat [kit_libraries TT $repair_flavors] $macro_libs] {
    read_liberty $library
}
read_db $::env(POWER_DB)

# Drivers and loads only. A defined clock would give every pin of its network
# the full clock rate whatever the dump says, and so hide the cycles that a
# clock gate removes.
read_sdc constraints/environment.sdc
read_spef $::env(POWER_SPEF)

# ------------------------------------------------------------------------------
# Activity of the window
# ------------------------------------------------------------------------------
# Only the block's own nets are in the dump, so each pin takes its net's signal.

read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
report_activity_annotation
foreach port {clk in_valid} {
    puts "activity $port [get_property [get_ports $port] activity]"
}

# ------------------------------------------------------------------------------
# Power by group and by class
# ------------------------------------------------------------------------------

report_power -digits 6
report_power -digits 6 -format json > $out/groups.json

set clock_buffers [get_cells -quiet clkbuf*]
set clock_gates   [get_cells -quiet -filter "ref_name =~ ICG*" *]
report_power -instances $clock_buffers -digits 6 -format json > $out/clock_buffers.json
report_power -instances $clock_gates -digits 6 -format json > $out/clock_gates.json

report_power -instances [get_cells *] -highest_power_instances 20 -digits 6

# ------------------------------------------------------------------------------
# Flops that hold their value
# ------------------------------------------------------------------------------
# A flop whose output changes in under 1 of 100 cycles of the window is taken
# as idle, though its clock pin is charged in every cycle.

set period_s [expr {$::env(POWER_PERIOD_NS) * 1e-9}]
set idle_flops {}
set counts {}
foreach flop [get_cells -filter "is_sequential" *] {
    if {[string match ICG* [get_property $flop ref_name]]} {
        continue
    }
    set name [get_full_name $flop]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(no unit)"}]
    dict incr counts $unit
    set output [get_pins -of_objects $flop -filter "direction == output"]
    if {[lindex [get_property $output activity] 0] * $period_s < 0.01} {
        lappend idle_flops $flop
    }
}
dict for {unit count} $counts {
    puts "flops of unit $unit $count"
}
report_power -instances $idle_flops -digits 6 -format json > $out/idle_flops.json

# ------------------------------------------------------------------------------
# Macros by master
# ------------------------------------------------------------------------------

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
dict for {name count} $masters {
    puts "macro master $name $count"
}
