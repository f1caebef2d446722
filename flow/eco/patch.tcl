# Functional ECO patch

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] netlist.tcl]

eco_load $::env(ECO_START_ODB)
set block [ord::get_db_block]
read_netlist $::env(ECO_NETLIST)

proc is_iterm {term} {
    string match *_p_odb__dbITerm $term
}

# Compare every input of the registers, clock gates and macros, and every
# output port. Scan outputs are left out: the new netlist ties them, the
# layout drives them from its chains.
set changes {}
set added_cuts {}
foreach name [lsort [dict keys [dict get $::new instances]]] {
    set data [dict get $::new instances $name]
    set model [cell_model [dict get $data master]]
    if {[dict get $model kind] ne "cut"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend added_cuts $name
        continue
    }
    dict for {pin net} [dict get $data pins] {
        if {$pin ni [dict get $model inputs]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: [$inst getName] of the layout has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old eq "NULL" || [new_value $net] != [db_value $old]} {
            lappend changes [list $iterm $net]
        }
    }
}
dict for {port direction} [dict get $::new ports] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "patch: the new netlist has a port $port that the layout lacks"
    }
    if {$direction ne "output" || [string match scan_out* $port]} {
        continue
    }
    if {[new_value $port] != [db_value [$bterm getNet]]} {
        lappend changes [list $bterm $port]
    }
}
# Spare flops stand only in the layout, so they are no removed registers
set removed_cuts {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set model [cell_model [[$inst getMaster] getName]]
    if {[dict get $model kind] eq "cut" && ![dict exists $::new instances [plain_name [$inst getName]]]} {
        lappend removed_cuts $inst
    }
}
puts "patch: [llength $changes] changed inputs, [llength $added_cuts] new and [llength $removed_cuts] removed registers, clock gates and macros"
foreach change $changes {
    lassign $change term net
    if {[is_iterm $term]} {
        puts "patch: changed [plain_name [[$term getInst] getName]]/[[$term getMTerm] getName]"
    } else {
        puts "patch: changed port [$term getName]"
    }
}
foreach name $added_cuts {
    puts "patch: new [dict get $::new instances $name master] $name"
}
foreach inst $removed_cuts {
    puts "patch: removed [[$inst getMaster] getName] [plain_name [$inst getName]]"
}

# Index the nets of the layout by value, so that the patch reuses logic
# that the layout already has. Buffered copies are left out, and so are
# values that few patterns tell apart. An equal value is no proof of an
# equal function: the equivalence check of the final netlist gives that.
set by_value [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driver [db_driver $net]
    if {$driver eq ""} {
        continue
    }
    set value [db_value $net]
    if {[lindex $driver 0] eq "pin"} {
        set master [[[[lindex $driver 1] getInst] getMaster] getName]
        if {[dict get [cell_model $master] kind] eq "logic" && ([is_buffer $master] || ![telling $value])} {
            continue
        }
    }
    if {![dict exists $by_value $value]} {
        dict set by_value $value $net
    }
}

# Masters of new cells: plain flops become scan flops of the same drive and
# flavor, as the frozen flow's scan swap makes them
proc layout_master {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
        set master SDFHx${drive}_ASAP7_75t_$flavor
    }
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        error "patch: no layout view of $master"
    }
    return $found
}

# Output pins that a cell of the new netlist connects
proc connected_outputs {data} {
    set model [cell_model [dict get $data master]]
    set outputs {}
    foreach {pin net} [dict get $data pins] {
        if {$pin in [dict get $model outputs]} {
            lappend outputs $pin
        }
    }
    return $outputs
}

# Move a pin or port to another net, noting both nets, whose wires go at
# the end
set rewired [dict create]
proc rewire {term net} {
    set old [$term getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        dict set ::rewired [$old getName] 1
        $term disconnect
    }
    if {$net ne "NULL"} {
        dict set ::rewired [$net getName] 1
        $term connect $net
    }
}

# Create a cell under a name and give each of its outputs a net
set added_cells {}
set is_added [dict create]
proc add_cell {name master outputs} {
    set inst [odb::dbInst_create $::block [layout_master $master] [odb_name $name]]
    lappend ::added_cells $inst
    dict set ::is_added $inst 1
    set nets {}
    foreach pin $outputs {
        set net [odb::dbNet_create $::block [odb_name "${name}_$pin"]]
        rewire [$inst findITerm $pin] $net
        lappend nets $pin $net
    }
    return [list $inst $nets]
}

# Give a net of the new netlist a net of the layout: a port or a register
# output by its name, logic of the same value, or else a copy of its driver
# with inputs that are found the same way. Buffers of the new netlist are
# passed through; repair buffers afresh.
set realized [dict create]
set copies 0
proc realize {net} {
    if {[dict exists $::realized $net]} {
        return [dict get $::realized $net]
    }
    if {![dict exists $::new drivers $net]} {
        error "patch: net $net of the new netlist has no driver"
    }
    set driver [dict get $::new drivers $net]
    if {[lindex $driver 0] eq "port"} {
        set result [[$::block findBTerm [lindex $driver 1]] getNet]
    } else {
        lassign $driver kind instance pin
        set data [dict get $::new instances $instance]
        set master [dict get $data master]
        set model [cell_model $master]
        if {[dict get $model kind] eq "cut"} {
            set iterm [[$::block findInst $instance] findITerm $pin]
            set result [$iterm getNet]
            if {$result eq "NULL"} {
                set result [odb::dbNet_create $::block [odb_name "${instance}_$pin"]]
                rewire $iterm $result
            }
        } elseif {[is_buffer $master]} {
            set result [realize [dict get $data pins [lindex [dict get $model inputs] 0]]]
        } elseif {[dict exists $::by_value [new_value $net]]} {
            set result [dict get $::by_value [new_value $net]]
        } else {
            set unit [expr {[regexp {^(.*)\.[^.]*$} $instance -> path] ? "$path." : ""}]
            set name "${unit}eco_[incr ::copies]"
            lassign [add_cell $name $master [connected_outputs $data]] inst nets
            foreach {output other} [dict get $data pins] {
                if {$output in [dict get $model outputs]} {
                    dict set ::realized $other [dict get $nets $output]
                }
            }
            foreach input [dict get $model inputs] {
                if {[dict exists $data pins $input]} {
                    rewire [$inst findITerm $input] [realize [dict get $data pins $input]]
                }
            }
            set result [dict get $nets $pin]
        }
    }
    dict set ::realized $net $result
    return $result
}

# Add the new registers and clock gates, outputs first
foreach name $added_cuts {
    set data [dict get $::new instances $name]
    set model [cell_model [dict get $data master]]
    lassign [add_cell $name [dict get $data master] [connected_outputs $data]] inst nets
    foreach {pin net} [dict get $data pins] {
        if {$pin in [dict get $model outputs]} {
            dict set realized $net [dict get $nets $pin]
        } elseif {$pin in [dict get $model inputs]} {
            lappend changes [list [$inst findITerm $pin] $net]
        }
    }
}

# Rewire the changed inputs; clock pins wait for a place
set freed {}
set clock_changes {}
foreach change $changes {
    lassign $change term net
    if {[is_iterm $term]} {
        set model [cell_model [[[$term getInst] getMaster] getName]]
        if {[[$term getMTerm] getName] in [dict get $model clocks]} {
            lappend clock_changes $change
            continue
        }
    }
    set target [realize $net]
    if {[$term getNet] ne "NULL" && [$term getNet] ne $target} {
        lappend freed [$term getNet]
    }
    rewire $term $target
}
puts "patch: [llength $added_cells] cells added, $copies of them copies of new logic"

# Cells with one input, buffers and inverters, that scan paths pass through
proc single_input {inst} {
    set model [cell_model [[$inst getMaster] getName]]
    if {[dict get $model kind] eq "logic" && [llength [dict get $model inputs]] == 1} {
        return [$inst findITerm [lindex [dict get $model inputs] 0]]
    }
    return ""
}

# Follow a scan input back through buffers and inverters to the port or pin
# that drives it
proc scan_source {net} {
    while {$net ne "NULL"} {
        set driver [db_driver $net]
        if {$driver eq "" || [lindex $driver 0] eq "port"} {
            return $driver
        }
        set input [single_input [[lindex $driver 1] getInst]]
        if {$input eq ""} {
            return $driver
        }
        set net [$input getNet]
    }
    return {}
}

# Find the pin on a net of the chain from which buffers and inverters lead
# to a scan input or scan output
proc scan_entry {term} {
    while {1} {
        set driver [db_driver [$term getNet]]
        if {[lindex $driver 0] ne "pin"} {
            return $term
        }
        set input [single_input [[lindex $driver 1] getInst]]
        if {$input eq ""} {
            return $term
        }
        set term $input
    }
}

# Take each removed register out of its chain, then remove it
set removed_cells {}
foreach inst $removed_cuts {
    set scan_in [$inst findITerm SI]
    set scan_out [$inst findITerm QN]
    if {$scan_in ne "NULL" && $scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
        foreach other [$block getInsts] {
            set other_in [$other findITerm SI]
            if {$other_in ne "NULL" && [lindex [scan_source [$other_in getNet]] 1] eq $scan_out} {
                rewire [scan_entry $other_in] [$scan_in getNet]
            }
        }
        foreach bterm [$block getBTerms] {
            if {[$bterm getNet] ne "NULL" && [lindex [scan_source [$bterm getNet]] 1] eq $scan_out} {
                rewire [scan_entry $bterm] [$scan_in getNet]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend freed [$iterm getNet]
            dict set rewired [[$iterm getNet] getName] 1
        }
    }
    lappend removed_cells [list [plain_name [$inst getName]] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# Sweep the logic that drives nothing any more, back from the freed nets
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set work [lsort -unique [lmap net $freed {$net getName}]]
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
        continue
    }
    set driver [db_driver $net]
    if {[lindex $driver 0] eq "pin"} {
        set inst [[lindex $driver 1] getInst]
        if {[dict get [cell_model [[$inst getMaster] getName]] kind] ne "logic"} {
            continue
        }
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            dict set rewired [$other getName] 1
            if {[$iterm isInputSignal]} {
                lappend work [$other getName]
            } else {
                lappend outputs $other
            }
        }
        lappend removed_cells [list [plain_name [$inst getName]] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach other $outputs {
            if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
                odb::dbNet_destroy $other
            }
        }
    } elseif {$driver eq "" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "patch: [llength $removed_cells] cells removed"

# Place each new cell at the mean of the centers of its nets, a few times
# over, so that chains of new cells settle between their ends. A net counts
# once, however many pins it has.
set core [$block getCoreArea]
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]

# Move a cell that lands on a macro to the nearest side of it that is 1 um
# clear of every macro. Macros stand in abutting pairs, so the nearest side
# can be another macro.
proc on_macro {x y width height} {
    set clear [$::block getDbUnitsPerMicron]
    foreach box $::macros {
        if {$x > [$box xMin] - $clear - $width && $x < [$box xMax] + $clear
                && $y > [$box yMin] - $clear - $height && $y < [$box yMax] + $clear} {
            return $box
        }
    }
    return ""
}

proc clear_of_macros {x y width height} {
    set clear [$::block getDbUnitsPerMicron]
    for {set pass 0} {$pass < 10} {incr pass} {
        set box [on_macro $x $y $width $height]
        if {$box eq ""} {
            break
        }
        set sides {}
        foreach {side_x side_y} [list [expr {[$box xMin] - $clear - $width}] $y [expr {[$box xMax] + $clear}] $y \
                $x [expr {[$box yMin] - $clear - $height}] $x [expr {[$box yMax] + $clear}]] {
            set blocked [expr {[on_macro $side_x $side_y $width $height] ne ""}]
            lappend sides [list $blocked [expr {abs($side_x - $x) + abs($side_y - $y)}] $side_x $side_y]
        }
        lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $sides]] 0] blocked gap x y
    }
    list $x $y
}

set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_cells {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set net_x 0.0
            set net_y 0.0
            set pins 0
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {$neighbor eq $inst || ([dict exists $is_added $neighbor] && ![dict exists $placed $neighbor])} {
                    continue
                }
                lassign [center $neighbor] cx cy
                set net_x [expr {$net_x + $cx}]
                set net_y [expr {$net_y + $cy}]
                incr pins
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found bx by
                if {$found} {
                    set net_x [expr {$net_x + $bx}]
                    set net_y [expr {$net_y + $by}]
                    incr pins
                }
            }
            if {$pins > 0} {
                set x [expr {$x + $net_x / $pins}]
                set y [expr {$y + $net_y / $pins}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set master [$inst getMaster]
        set x [expr {min(max(round($x / $count) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(round($y / $count) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lassign [clear_of_macros $x $y [$master getWidth] [$master getHeight]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst $added_cells {
    if {![dict exists $placed $inst]} {
        error "patch: [$inst getName] connects to no placed cell"
    }
}

# Hang each new or changed clock pin on the leaf net of the nearest
# register that the same clock reaches. A clock without such a register
# takes the net of its source.
proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set clock_pins {}
foreach inst [$block getInsts] {
    set model [cell_model [[$inst getMaster] getName]]
    if {![dict get $model register] || [[$inst getMaster] isBlock] || [dict exists $is_added $inst]} {
        continue
    }
    foreach pin [dict get $model clocks] {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict lappend clock_pins [db_value $net] [list $inst $net]
        }
    }
}
foreach change $clock_changes {
    lassign $change iterm net
    set inst [$iterm getInst]
    set best {}
    set value [new_value $net]
    if {[dict exists $clock_pins $value]} {
        foreach candidate [dict get $clock_pins $value] {
            lassign $candidate other leaf
            set gap [distance $inst $other]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $leaf $other]
            }
        }
    }
    if {$best eq ""} {
        set leaf [realize $net]
        puts "patch: [plain_name [$inst getName]]/[[$iterm getMTerm] getName] on [$leaf getName], its clock's source"
    } else {
        lassign $best gap leaf other
        puts [format "patch: %s/%s on %s, the clock of %s, %.1f um away" [plain_name [$inst getName]] \
            [[$iterm getMTerm] getName] [$leaf getName] [plain_name [$other getName]] \
            [expr {double($gap) / [$block getDbUnitsPerMicron]}]]
    }
    rewire $iterm $leaf
}

# Clock port behind buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [db_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[lindex $driver 0] eq "port"} {
            return [lindex $driver 1]
        }
        set inst [[lindex $driver 1] getInst]
        set model [cell_model [[$inst getMaster] getName]]
        if {[single_input $inst] ne ""} {
            set net [[single_input $inst] getNet]
        } elseif {[llength [dict get $model clocks]] == 1} {
            set net [[$inst findITerm [lindex [dict get $model clocks] 0]] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan chains: each scan flop follows the flop or port that
# drives its scan input through buffers and inverters
set follower [dict create]
set new_flops {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} {
        continue
    }
    if {[dict exists $is_added $inst]} {
        lappend new_flops $inst
        continue
    }
    set source [scan_source [$scan_in getNet]]
    if {[lindex $source 0] eq "port"} {
        dict set follower [lindex $source 1] $inst
    } elseif {$source ne ""} {
        dict set follower [[lindex $source 1] getInst] $inst
    }
}
set chains {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![dict exists $follower $bterm]} {
        continue
    }
    set chain {}
    set key $bterm
    while {[dict exists $follower $key] && [llength $chain] <= [dict size $follower]} {
        set key [dict get $follower $key]
        lappend chain $key
    }
    lappend chains [list $bterm $chain]
}

# Put each new flop into the shortest chain of its clock, in front of the
# nearest flop there, so that the chains stay balanced. Scan enable comes
# from the net that feeds that flop.
foreach inst $new_flops {
    set port [clock_port [$inst findITerm CLK]]
    set shortest {}
    foreach entry $chains {
        lassign $entry head chain
        if {[clock_port [[lindex $chain 0] findITerm CLK]] ne $port} {
            continue
        }
        if {$shortest eq "" || [llength $chain] < $shortest} {
            set shortest [llength $chain]
        }
    }
    if {$shortest eq ""} {
        error "patch: no scan chain runs on the clock of [$inst getName] ($port)"
    }
    set best {}
    set index 0
    foreach entry $chains {
        lassign $entry head chain
        if {[llength $chain] == $shortest && [clock_port [[lindex $chain 0] findITerm CLK]] eq $port} {
            set position 0
            foreach other $chain {
                set gap [distance $inst $other]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $index $position $other]
                }
                incr position
            }
        }
        incr index
    }
    lassign $best gap index position other
    set other_in [$other findITerm SI]
    set scan_net [$other_in getNet]
    rewire $other_in [[$inst findITerm QN] getNet]
    rewire [$inst findITerm SI] $scan_net
    rewire [$inst findITerm SE] [[$other findITerm SE] getNet]
    lassign [lindex $chains $index] head chain
    lset chains $index [list $head [linsert $chain $position $inst]]
    puts [format "patch: %s joins the chain from %s in front of %s, %.1f um away" [plain_name [$inst getName]] \
        $head [plain_name [$other getName]] [expr {double($gap) / [$block getDbUnitsPerMicron]}]]
}

# Write the chain order for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# Generated by flow/eco/patch.tcl. Each chain line gives index, length and inversion (1 if scan_out shows the complement of scan_in), then the flops from scan_in to scan_out."
foreach entry $chains {
    lassign $entry head chain
    if {![regexp {\[(\d+)\]$} $head -> index]} {
        set index $head
    }
    puts $file "chain $index [llength $chain] [expr {[llength $chain] % 2}]"
    foreach inst $chain {
        puts $file [plain_name [$inst getName]]
    }
}
close $file
puts "patch: chain lengths [lmap entry $chains {llength [lindex $entry 1]}]"

# Take the wires off every net that gained or lost a pin; the routing step
# routes them again
set unrouted 0
dict for {name flag} $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "patch: [dict size $rewired] nets rewired, wires taken off $unrouted of them"

# List the new cells for placement, and report the patch by cell and by
# master
set file [open $::env(RESULTS_DIR)/2_patch_cells.txt w]
foreach inst $added_cells {
    puts $file [$inst getName]
}
close $file
set report [open $::env(REPORTS_DIR)/2_patch.txt w]
set counts [dict create]
foreach inst $added_cells {
    set master [[$inst getMaster] getName]
    puts $report "added [plain_name [$inst getName]] $master"
    dict incr counts "added $master"
}
foreach entry $removed_cells {
    lassign $entry name master
    puts $report "removed $name $master"
    dict incr counts "removed $master"
}
close $report
foreach key [lsort [dict keys $counts]] {
    puts "patch: [dict get $counts $key] $key"
}
puts "patch: [llength $added_cells] cells added, [llength $removed_cells] removed"

write_db $::env(RESULTS_DIR)/2_patch.odb
