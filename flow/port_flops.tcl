# Port flops at their pins

source [file join [file dirname [info script]] port_trace.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Hold each group in a strip along its edge. A flop may lie at the strip's
# far corner from its own pin, so depth, span and reach together stay well
# under the 40 um allowed: 15 + 11.5 + 5 um for the register port.
set depth [expr {15 * $micron}]
set reach [expr {5 * $micron}]

# Follow an input that meets logic before any flop one gate further. This
# takes in the valid gate of s_axis_tvalid and the enables behind
# m_axis_tready, together with the flops that they feed.
proc port_first_gates {bterm} {
    set cells {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[port_trace_single $inst]} {
                lappend nets [[port_trace_pin $inst out] getNet]
            } elseif {![port_trace_is_flop $inst]} {
                lappend cells $inst
                set out [[port_trace_pin $inst out] getNet]
                if {$out eq "NULL"} {
                    continue
                }
                foreach load [$out getITerms] {
                    set flop [$load getInst]
                    if {[port_trace_is_flop $flop] && [[$load getMTerm] getName] eq "D"} {
                        lappend cells $flop
                    }
                }
            }
        }
    }
    return $cells
}

# Build one region a group
foreach {pattern edge} $::port_flop_groups {
    set members {}
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
            error "port_flops: pin [$bterm getName] is not placed"
        }
        set flops [port_flops $bterm]
        if {[llength $flops] == 0 && [$bterm getIoType] eq "INPUT"} {
            set flops [port_first_gates $bterm]
        }
        if {[llength $flops] == 0} {
            continue
        }
        lappend members {*}$flops
        lassign [port_pin_centre $bterm] x y
        set along [expr {$edge eq "north" ? $x : $y}]
        set low [expr {$low eq "" ? $along : min($low, $along)}]
        set high [expr {$high eq "" ? $along : max($high, $along)}]
    }
    set members [lsort -unique $members]
    if {[llength $members] == 0} {
        error "port_flops: no flop found behind the $pattern ports"
    }

    # Clip the strip to the core
    switch $edge {
        west {
            set box [list [$core xMin] [expr {max([$core yMin], $low - $reach)}] \
                         [expr {[$core xMin] + $depth}] [expr {min([$core yMax], $high + $reach)}]]
        }
        east {
            set box [list [expr {[$core xMax] - $depth}] [expr {max([$core yMin], $low - $reach)}] \
                         [$core xMax] [expr {min([$core yMax], $high + $reach)}]]
        }
        north {
            set box [list [expr {max([$core xMin], $low - $reach)}] [expr {[$core yMax] - $depth}] \
                         [expr {min([$core xMax], $high + $reach)}] [$core yMax]]
        }
    }

    # Compare the members' area with the strip's free area
    lassign $box lx ly ux uy
    set free [expr {double($ux - $lx) * ($uy - $ly)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getBBox]
        set overlap_x [expr {min($ux, [$macro xMax]) - max($lx, [$macro xMin])}]
        set overlap_y [expr {min($uy, [$macro yMax]) - max($ly, [$macro yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set free [expr {$free - double($overlap_x) * $overlap_y}]
        }
    }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set fill [expr {100.0 * $area / $free}]
    if {$fill > 40.0} {
        error "port_flops: the $pattern cells fill [format %.0f $fill]% of their strip"
    }

    # Create the region and its group
    set name "ports_$edge"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "port_flops: %d cells behind %s held in %.1f x %.1f um at (%.1f, %.1f), %.0f%% of its free area" \
              [llength $members] $pattern [expr {double($ux - $lx) / $micron}] [expr {double($uy - $ly) / $micron}] \
              [expr {double($lx) / $micron}] [expr {double($ly) / $micron}] $fill]
}
