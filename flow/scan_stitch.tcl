# Scan chain stitching

set block [ord::get_db_block]

# Collect the flops that a clock port reaches through buffers and clock gates
proc scan_clock_flops {block port} {
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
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
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                set inputs 0
                set output NULL
                foreach other [$inst getITerms] {
                    incr inputs [$other isInputSignal]
                    if {[$other isOutputSignal]} {
                        set output [$other getNet]
                    }
                }
                if {$inputs == 1} {
                    lappend nets $output
                }
            }
        }
    }
    return $flops
}

proc scan_is_first_stage {inst} {
    regexp {(^|[./])stage1(\$|_reg|\\?\[|$)} [$inst getName]
}

# Remove the tie cells and buffers that drove only a net that lost its last load
proc scan_remove_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            return
        }
        set inst [$pin getInst]
        set inputs 0
        set outputs 0
        foreach other [$inst getITerms] {
            incr inputs [$other isInputSignal]
            incr outputs [$other isOutputSignal]
        }
        if {$inputs > 1 || $outputs != 1} {
            return
        }
        lappend drivers $inst
    }
    set inputs {}
    foreach inst $drivers {
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_remove_dead $input
    }
}

# Order a group of flops down its west half and up its east half. The chain
# then starts and ends at the north edge, near the scan pins.
proc scan_order {flops} {
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $points $half end]]
    set order [lmap point [concat $west $east] {lindex $point 0}]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![scan_is_first_stage [lindex $order $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $tail]]
}

# Sort the scan flops by clock
set core_flops [scan_clock_flops $block clk]
set control_flops [scan_clock_flops $block ctl_clk]
set domain {}
foreach inst $core_flops {
    dict set domain $inst clk
}
foreach inst $control_flops {
    dict set domain $inst ctl_clk
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        error "scan_stitch: [$inst getName] is still a $master; run the scan swap first"
    }
    if {![string match SDFH* $master]} {
        continue
    }
    if {![dict exists $domain $inst]} {
        error "scan_stitch: the clock of [$inst getName] comes from no clock port"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "scan_stitch: [$inst getName] is not placed; stitch after global placement"
    }
}
if {[llength $core_flops] < 15 || [llength $control_flops] < 1} {
    error "scan_stitch: [llength $core_flops] clk and [llength $control_flops] ctl_clk flops are too few for the chains"
}

# Cut the clk flops into 15 stripes of equal count from west to east
set by_x {}
foreach inst $core_flops {
    set box [$inst getBBox]
    lappend by_x [list $inst [expr {[$box xMin] + [$box xMax]}]]
}
set by_x [lmap pair [lsort -integer -index 1 $by_x] {lindex $pair 0}]
set base [expr {[llength $by_x] / 15}]
set extra [expr {[llength $by_x] % 15}]
set chains {}
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend chains [scan_order [lrange $by_x $start [expr {$start + $size - 1}]]]
    incr start $size
}
lappend chains [scan_order $control_flops]

# Wire the chains
set chain 0
foreach flops $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }

    # Drive the first SI from scan_in
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $net
    }

    # Hand each QN to the next SI
    foreach inst $flops {
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        $inst setDoNotTouch $keep
        set net [[$inst findITerm QN] getNet]
    }

    # Move scan_out from its constant to the last QN
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    scan_remove_dead $old_net
    incr chain
}

# Report the lengths
set lengths [lmap flops $chains {llength $flops}]
set chain 0
foreach length $lengths {
    puts [format "scan_stitch: chain %2d  %5d flops  %s" $chain $length [expr {$chain < 15 ? "clk" : "ctl_clk"}]]
    incr chain
}
set core_lengths [lrange $lengths 0 14]
puts "scan_stitch: clk chains [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"

# Write the chain order for the shift simulation
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set path $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set path $::env(RESULTS_DIR)/scan_chains.txt
} else {
    set path scan_chains.txt
}
set file [open $path w]
puts $file "# Generated by flow/scan_stitch.tcl. Each chain line gives index, length and inversion (1 if scan_out shows the complement of scan_in), then the flops from scan_in to scan_out."
set chain 0
foreach flops $chains {
    puts $file "chain $chain [llength $flops] [expr {[llength $flops] % 2}]"
    foreach inst $flops {
        puts $file [string map {\\[ [ \\] ]} [$inst getName]]
    }
    incr chain
}
close $file
puts "scan_stitch: chain order written to $path"
