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

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement

check_placement -verbose

# Repair adds buffers, whose supply pins join the grid here.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
