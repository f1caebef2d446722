# ECO step setup

# Read a saved database with both corners' libraries
proc eco_load {odb} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    source $::env(LAYER_PARASITICS_FILE)
    source $::env(FASTROUTE_TCL)
    puts "eco: loaded $odb"
}

# Extract the routed wires for both corners, then constrain against the
# built tree, as the frozen flow's routing step does
proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    source $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc eco_report_slack {step} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $step $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# Note the place and master of every cell and the pins of every net, so
# that eco_touched_nets can tell which nets an edit changed
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc eco_note {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    list $cells $nets
}

# Nets whose pins differ from the note, or that reach a cell that is new,
# resized or moved
proc eco_touched_nets {note} {
    lassign $note cells nets
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![dict exists $touched $name]
                && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
            dict set touched $name $net
        }
    }
    return $touched
}

# Clear the fillers within 2 um across and one row up and down of each
# given cell, which gives the legalizer free sites beside it, then legalize
# those cells with every other cell held in place. Fill comes back at the
# end, once repair has placed its cells too.
proc eco_legalize {cells} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set margin_x [expr {2 * [$block getDbUnitsPerMicron]}]
    set boxes [lmap inst $cells {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $row_height}] \
            [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $row_height}]
    }]
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach window $boxes {
            lassign $window x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                odb::dbInst_destroy $inst
                incr fillers
                break
            }
        }
    }
    puts "eco: $fillers fillers cleared beside [llength $cells] cells"

    set moving [dict create]
    foreach inst $cells {
        dict set moving $inst 1
    }
    set status [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $moving $inst]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    check_placement -verbose
}

# Count the signal nets of two or more pins that have no wires
proc eco_open_nets {} {
    set open_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open_nets
        }
    }
    return $open_nets
}
