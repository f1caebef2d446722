# Abstract, netlists and pin table

source [file join [file dirname [info script]] common.tcl]

set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the layer of the supply pins
set supply_level 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
if {$supply_level == 0} {
    error "views: the database has no supply pins"
}

# Write the abstract with every used layer blocked over the whole block
set lef $out/$name.lef
write_abstract_lef -bloat_occupied_layers $lef

# Keep the obstructions on the routing layers under the supply pin layer.
# The abstract also blocks the implant layers and the supply pin layer, which
# would keep the top from strapping onto the supply pins.
set channel [open $lef r]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept {}
set inside 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
        set keep 1
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        set layer [$tech findLayer $layer_name]
        set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level}]
    }
    if {$keep} {
        lappend kept $line
    }
}
set channel [open $lef w]
puts $channel [join $kept \n]
close $channel
restamp $lef "# $name abstract, written by flow/views/abstract.tcl from the routed database"

# List the cells that have no signal pins (fill, decap, tap)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

# Write the netlist for timing without them, and the one for LVS with them
# and the supply connections
write_verilog -remove_cells $physical $out/$name.v
restamp $out/$name.v "// $name netlist, written by flow/views/abstract.tcl from the routed database" 0
write_verilog -include_pwr_gnd $out/${name}_pg.v
restamp $out/${name}_pg.v "// $name netlist with supplies, written by flow/views/abstract.tcl from the routed database" 0

# Collect the signal pins with their edge and centre
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "views: pin [$bterm getName] has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        error "views: pin [$bterm getName] does not touch the die edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] $x $y $along]
}

# Write them edge by edge, west to east along north and south and south to
# north along east and west
set csv $out/${name}_pins.csv
set channel [open $csv w]
puts $channel "name,direction,edge,layer,x_um,y_um,order"
foreach edge {north east south west} {
    set order 0
    foreach row [lsort -real -index 6 [lsort -dictionary -index 0 [lsearch -all -inline -index 2 $rows $edge]]] {
        lassign $row pin direction edge layer x y
        puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%d" $pin $direction $edge $layer $x $y [incr order]]
    }
}
close $channel
puts "views: wrote $csv ([llength $rows] pins)"
