# ------------------------------------------------------------------------------
# place_detail.tcl  Electrical repair and legal placement
# ------------------------------------------------------------------------------

# The legalizer keeps every other cell out of a region, so the macro pairs'
# regions end with global placement. Repair buffers, clock buffers and later
# legalization may then use the pin channels too.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Case analysis holds the test pins still in every mode that the flow reads,
# which keeps repair off their trees. They are left free for this repair, so
# that scan_en, test_mode and the resets are all buffered as the wide nets
# they are.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement

# In the three-lane level improve_placement drew chain ends up to 40 um from
# their pins toward their functional loads, so there the ends go back to the
# sites that the first legalization gave them, and are legalized again.
set chain_ends {}
if {$decode_lanes == 3} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match scan_*_buffer_* [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
            foreach other [[$term getNet] getITerms] {
                set end [$other getInst]
                if {[string match SDF* [[$end getMaster] getName]]} {
                    lappend chain_ends [list $end {*}[$end getLocation] [$end getOrient]]
                }
            }
        }
    }
}
improve_placement
if {[llength $chain_ends]} {
    foreach entry $chain_ends {
        lassign $entry end x y orient
        $end setLocation $x $y
        $end setOrient $orient
    }
    detailed_placement
    puts "place: [llength $chain_ends] chain ends back beside their pins"
}

check_placement -verbose

# The spare cells keep the sites that legalization gave them, so that the
# later stages build around them and an ECO finds them where they were placed.
set spares_fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares_fixed
    }
}
puts "place: $spares_fixed spare cells fixed"

# Repair adds buffers, whose supply pins join the grid here.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
