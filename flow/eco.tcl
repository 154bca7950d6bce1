# ------------------------------------------------------------------------------
# eco.tcl  Metal-only ECO on spare cells of the final layout
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set patch_file $::env(ECO_PATCH)
set eco_root   [file rootname $::env(FLOW_OUTPUT)]

# Same layers as the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Patch reading
# ------------------------------------------------------------------------------

proc patch_fault {line text} {
    if {$line eq "end"} {
        puts "eco: $::patch_file: $text"
    } else {
        puts "eco: $::patch_file line $line: $text"
    }
    error "eco: the patch was refused"
}

proc patch_pin {line inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        patch_fault $line "no cell $inst_name"
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
        patch_fault $line "$inst_name is a [$master getType] cell"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        patch_fault $line "[$master getName] has no pin $pin_name"
    }
    if {[$iterm getSigType] ne "SIGNAL"} {
        patch_fault $line "$inst_name/$pin_name is a [string tolower [$iterm getSigType]] pin"
    }
    return $iterm
}

proc patch_net {line name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        patch_fault $line "no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        patch_fault $line "$name is a supply or special net"
    }
    return $net
}

# The spare cells and their tie nets are dont_touch. Each is freed for its own
# edit and set again afterwards, so later repairs leave the used spares as they
# are.
set freed {}

proc free_object {kind object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::freed $kind [$object getName]
    }
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# Statements are taken in order: net NAME, connect INSTANCE PIN NET and
# disconnect INSTANCE PIN. A pin must be free before it is connected.

global_route -start_incremental

set touched_nets {}
set touched_pins {}
set statements   0
set channel      [open $patch_file]
set line         0

while {[gets $channel text] >= 0} {
    incr line
    set text [string trim [regsub {#.*} $text ""]]
    if {$text eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $text]
    set verb  [lindex $words 0]
    incr statements

    switch -- $verb {
        net {
            if {[llength $words] != 2} {
                patch_fault $line "net takes one name"
            }
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                patch_fault $line "net $name exists already"
            }
            set net [odb::dbNet_create $block $name]
            dict set touched_nets $name $net
        }
        connect {
            if {[llength $words] != 4} {
                patch_fault $line "connect takes a cell, a pin and a net"
            }
            lassign $words - inst_name pin_name net_name
            set iterm [patch_pin $line $inst_name $pin_name]
            set net   [patch_net $line $net_name]
            if {[$iterm getNet] ne "NULL"} {
                patch_fault $line "$inst_name/$pin_name is on [[$iterm getNet] getName]; disconnect it first"
            }
            free_object Inst [$iterm getInst]
            free_object Net $net
            $iterm connect $net
            dict set touched_nets $net_name $net
            lappend touched_pins $iterm
        }
        disconnect {
            if {[llength $words] != 3} {
                patch_fault $line "disconnect takes a cell and a pin"
            }
            lassign $words - inst_name pin_name
            set iterm [patch_pin $line $inst_name $pin_name]
            set net   [$iterm getNet]
            if {$net eq "NULL"} {
                patch_fault $line "$inst_name/$pin_name is on no net"
            }
            free_object Inst [$iterm getInst]
            free_object Net $net
            $iterm disconnect
            dict set touched_nets [$net getName] $net
            lappend touched_pins $iterm
        }
        default {
            patch_fault $line "unknown statement $verb"
        }
    }
}
close $channel

if {$statements == 0} {
    patch_fault end "no statement"
}

# ------------------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------------------
# Every input that the patch freed must be connected again, and every touched
# net that still has loads must have exactly one driver. A net left with no
# pin is removed.

foreach iterm $touched_pins {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        patch_fault end "input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
    }
}

set reroute {}
dict for {name net} $touched_nets {
    set drivers {}
    set loads   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [$bterm getName]
        } else {
            incr loads
        }
    }
    if {[llength $drivers] == 0 && $loads == 0} {
        puts "eco: net $name has no pin left and is removed"
        odb::dbNet_destroy $net
        continue
    }
    if {[llength $drivers] != 1 && $loads > 0} {
        patch_fault end "net $name has [llength $drivers] drivers ([join $drivers {, }]) and $loads loads"
    }
    puts [format "eco: touched net %-24s driver %-28s loads %d" $name [lindex $drivers 0] $loads]
    lappend reroute $net
}

foreach {kind name} $freed {
    set object [$block find$kind $name]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
    }
}

# A spare is in use once one of its pins is on a net other than the ties
set spares_used {}
foreach iterm $touched_pins {
    set inst [$iterm getInst]
    set net  [$iterm getNet]
    if {[regexp {^spare_[0-9]+_} [$inst getName]] && $net ne "NULL"
            && ![regexp {^spare_[0-9]+_(lo|hi)$} [$net getName]]} {
        dict set spares_used [$inst getName] [[$inst getMaster] getName]
    }
}
puts "eco: $statements statements from $patch_file"
dict for {name master} $spares_used {
    puts [format "eco: spare in use %-24s %s" $name $master]
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# Their old wires are removed, so that global routing gives them new guides and
# the router lays them again. All other wires stay, and the router moves them
# only to make way.

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

destroy_wires $reroute
global_route -end_incremental

set route_command [list detailed_route -output_drc $eco_root.drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7]

# On a routed block the router can stop with DRT-1231 on a pin without an
# access point, on a net that the patch never touched. The wires of the nets
# it names are removed as well and the route is run once more.
if {[catch {tee -variable route_log $route_command} status]} {
    set stuck {}
    foreach text [split $route_log "\n"] {
        if {![string match *DRT-1231* $text]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s,;:()']+} $text] {
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set stuck [[$iterm getNet] getName] [$iterm getNet]
            } elseif {[set net [$block findNet $word]] ne "NULL"} {
                dict set stuck $word $net
            }
        }
    }
    if {[dict size $stuck] == 0} {
        error "eco: detailed routing stopped ($status)"
    }
    puts "eco: DRT-1231 on [join [dict keys $stuck] {, }], whose wires are removed and routed again"
    global_route -start_incremental
    destroy_wires [dict values $stuck]
    global_route -end_incremental
    {*}$route_command
}

check_antennas
global_connect
check_placement

# ------------------------------------------------------------------------------
# Router's result
# ------------------------------------------------------------------------------
# The notch markers between block pins and the die's edge are known from every
# routed stage. Any other marker stops the round.

set markers 0
set notch   0
set others  {}
set channel [open $eco_root.drc.rpt]
set report  [read $channel]
close $channel
foreach entry [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
    incr markers
    set nets [regexp -all -inline {net:(\S+)} $entry]
    set port_only [expr {[llength $nets] > 0}]
    foreach {- name} $nets {
        if {[$block findBTerm $name] eq "NULL"} {
            set port_only 0
        }
    }
    if {$port_only && [string match *obstruction* $entry]} {
        incr notch
    } else {
        lappend others [string trim [lindex [split $entry "\n"] 0]]
    }
}
puts [format "eco: router left %d markers, %d of them at notch pins" $markers $notch]
if {[llength $others]} {
    puts "eco: other markers: [join [lrange $others 0 9] {; }]"
    error "eco: [llength $others] router markers away from the notch pins"
}

# Extraction drops the router's patches, so the database is written first.
write_db $::env(FLOW_OUTPUT)
write_def $eco_root.def
write_verilog $eco_root.v
set ::stage_written 1

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_root.spef

report_worst_slack -max
report_worst_slack -min
report_tns

foreach net $reroute {
    set name [$net getName]
    if {[regexp {^spare_[0-9]+_(lo|hi)$} $name]} {
        continue
    }
    set figures {}
    foreach scene {ss ff} {
        foreach {delay check} {max setup min hold} {
            tee -variable paths [list report_checks -path_delay $delay -scenes $scene \
                -through [get_nets $name] -format end -digits 1]
            if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $paths - slack]} {
                set slack untimed
            }
            lappend figures "$check [string toupper $scene] $slack"
        }
    }
    puts "eco: slack through $name: [join $figures {, }]"
}
