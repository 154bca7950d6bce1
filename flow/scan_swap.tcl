# ------------------------------------------------------------------------------
# scan_swap.tcl  Scan flops and clock-gate test enables
# ------------------------------------------------------------------------------
# Runs on the floorplan. The scan inputs (SI) stay open for the stitch after
# the first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan swap: the block has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# ------------------------------------------------------------------------------
# Flops that stay as they are
# ------------------------------------------------------------------------------

# The reset synchronizers assert asynchronously, and no scan flop of the kit has
# an asynchronous set or reset.
set keep_pattern {^u_reset_(core|reg)[./]}

proc has_async_pin {master} {
    foreach term [$master getMTerms] {
        if {[$term getName] in {RESETN SETN RN SN}} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------

# DFFHQN and DFFLQN map pin for pin onto SDFH and SDFL. The Q flops get an
# inverter behind QN, though synthesis normally keeps them out.
set swapped  0
set inverted 0
set kept     {}
set refused  {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    if {![regexp {^(DFF[HL])Q(N?)x[0-9]+_ASAP7_75t_([A-Z]+)$} $cell -> edge polarity flavor]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $cell] && ![string match SDF* $cell]} {
            if {[has_async_pin $master]} {
                lappend kept [$inst getName]
            } elseif {![string match D?L* $cell]} {
                lappend refused "[$inst getName] ($cell)"
            }
        }
        continue
    }
    set name [$inst getName]
    if {[regexp $keep_pattern $name]} {
        lappend kept $name
        continue
    }

    set twin_name [string map {DFFH SDFH DFFL SDFL} $edge]x1_ASAP7_75t_$flavor
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        lappend refused "$name (no $twin_name)"
        continue
    }

    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm [expr {$polarity eq "N" ? "QN" : "Q"}]] getNet]
    set status [$inst getPlacementStatus]
    set origin [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D]   connect $data
    [$flop findITerm SE]  connect $scan_en

    if {$polarity eq "N"} {
        if {$output ne "NULL"} {
            [$flop findITerm QN] connect $output
        }
    } elseif {$output ne "NULL"} {
        set inner [odb::dbNet_create $block ${name}_scan_qn]
        [$flop findITerm QN] connect $inner
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] ${name}_scan_inv]
        [$inverter findITerm A] connect $inner
        [$inverter findITerm Y] connect $output
        incr inverted
    }

    if {$status ne "NONE"} {
        $flop setOrient $orient
        $flop setLocation {*}$origin
        $flop setPlacementStatus PLACED
    }
    incr swapped
}

if {[llength $refused]} {
    error "scan swap: [llength $refused] sequential cells have no scan twin: [lrange $refused 0 9]"
}

# ------------------------------------------------------------------------------
# Clock-gate test enables
# ------------------------------------------------------------------------------

# A test enable that is tied or open is moved to scan_en. One that logic drives
# already is left to the RTL, which wires clock_gate's test_enable to scan_en.
set gates_on_scan_en 0
set gates_moved      0
set gates_other      {}

proc tied_or_open {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return [expr {[$net getSigType] in {POWER GROUND}}]
}

set released {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_en} {
        incr gates_on_scan_en
    } elseif {[tied_or_open $net]} {
        if {$net ne "NULL"} {
            $pin disconnect
            lappend released $net
        }
        $pin connect $scan_en
        incr gates_moved
    } else {
        lappend gates_other [$inst getName]
    }
}

# A tie cell left without loads goes, with its net.
foreach net [lsort -unique $released] {
    set loads   0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && ![llength [$net getBTerms]]} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts [format "scan swap: %6d flops swapped (%d behind an inverter)" $swapped $inverted]
puts [format "scan swap: %6d flops kept: %s" [llength $kept] [lrange $kept 0 7]]
puts [format "scan swap: %6d clock gates on scan_en, %d moved there" \
          [expr {$gates_on_scan_en + $gates_moved}] $gates_moved]
if {[llength $gates_other]} {
    puts [format "scan swap: %6d clock gates with a test enable from logic: %s" \
              [llength $gates_other] [lrange $gates_other 0 7]]
}
if {$swapped == 0} {
    error "scan swap: no flop was swapped"
}
