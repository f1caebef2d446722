# Scan chains ordered again after the clock tree
#
# The first stitch (flow/scan_stitch.tcl) orders the chains by place, before
# there is a tree, so that most links join flops on different clock leaves.
# A link between two leaves carries their skew into its hold check, and the
# scan flops' SI hold then takes padding that the shift path alone uses.
# Here each chain keeps its clock and its length, and the flops are taken
# leaf by leaf: the leaves of a clock are sorted west to east by their
# centroid and cut into the chains of that clock; inside a chain the leaves
# run down its west half and up its east half, as the first stitch runs, and
# the flops of one leaf follow each other by nearest neighbour. Only the
# links from one leaf to the next cross leaves. The chain file is written
# again.

source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]

proc restitch_error {text} {
    error "scan_restitch: $text"
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The driver of a net followed back through one-input cells: a scan flop
# (its instance) or an input port (port:NAME). Inverters, clock inverters
# (CKINV) among them, which the repair may size a buffering inverter to,
# must come in pairs, as the repair inserts them, or the chain's polarity
# would change.
proc scan_source {block net} {
    set first $net
    set inverters 0
    for {set steps 0} {$steps < 100} {incr steps} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [scan_source_found $first $inverters "port:[$bterm getName]"]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [scan_source_found $first $inverters $inst]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    restitch_error "a scan link into [$net getName] passes over 100 cells"
}

proc scan_source_found {net inverters source} {
    if {$inverters % 2} {
        restitch_error "the scan link into [$net getName] passes $inverters inverters"
    }
    return $source
}

# Trace the chains as they are stitched; the spare flops are in none
set follower [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [scan_is_spare $inst]} {
        continue
    }
    incr flop_count
    set source [scan_source $block [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
        restitch_error "the SI pin of [$inst getName] comes from no scan flop or port"
    }
    if {[dict exists $follower $source]} {
        restitch_error "[$inst getName] and [[dict get $follower $source] getName] follow the same scan source"
    }
    dict set follower $source $inst
}
set chains {}
set traced 0
for {set chain 0} {$chain < 16} {incr chain} {
    set key "port:scan_in\[$chain\]"
    set flops {}
    while {[dict exists $follower $key]} {
        set key [dict get $follower $key]
        lappend flops $key
        if {[llength $flops] > $flop_count} {
            restitch_error "chain $chain loops"
        }
    }
    set out_source [scan_source $block [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[llength $flops] == 0 || $out_source ne [lindex $flops end]} {
        restitch_error "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lappend chains $flops
    incr traced [llength $flops]
}
if {$traced != $flop_count} {
    restitch_error "the chains hold $traced of $flop_count scan flops"
}

# The clock leaf of each flop: the net on its clock pin
proc leaf_of {inst} {
    [$inst findITerm CLK] getNet
}

# Order a set of flops leaf by leaf. Leaves are sorted by centroid x, the
# set is cut into pieces of the given lengths, and each piece is ordered.
proc order_by_leaf {flops lengths} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [leaf_of $inst] $inst
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach inst $members {
            incr sum [lindex [inst_point $inst] 0]
        }
        set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [inst_point $inst] 0]}]]
        lappend keyed [list [lmap pair $by_x {lindex $pair 0}] [expr {double($sum) / [llength $members]}]]
    }
    set sequence {}
    foreach entry [lsort -real -index 1 $keyed] {
        lappend sequence {*}[lindex $entry 0]
    }
    set pieces {}
    set start 0
    foreach length $lengths {
        lappend pieces [order_piece [lrange $sequence $start [expr {$start + $length - 1}]]]
        incr start $length
    }
    return $pieces
}

# Order one chain: its leaves down the west half and up the east half by
# centroid, each leaf's flops by nearest neighbour from where the chain
# stands, starting at the north
proc order_piece {flops} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [leaf_of $inst] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sx 0
        set sy 0
        foreach inst $members {
            lassign [inst_point $inst] x y
            incr sx $x
            incr sy $y
        }
        lappend groups [list $members [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
    set groups [lsort -integer -index 1 $groups]
    set half [expr {[llength $groups] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $groups 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $groups $half end]]
    set order {}
    set here ""
    foreach group [concat $west $east] {
        set left {}
        foreach inst [lindex $group 0] {
            lappend left [list $inst {*}[inst_point $inst]]
        }
        if {$here eq ""} {
            set here [list 0 [tcl::mathfunc::max {*}[lmap point $left {lindex $point 2}]]]
            set here [list [lindex [lindex [lsort -integer -decreasing -index 2 $left] 0] 1] [lindex $here 1]]
        }
        while {[llength $left]} {
            lassign $here hx hy
            set best 0
            set best_gap ""
            set index 0
            foreach point $left {
                set gap [expr {abs([lindex $point 1] - $hx) + abs([lindex $point 2] - $hy)}]
                if {$best_gap eq "" || $gap < $best_gap} {
                    set best $index
                    set best_gap $gap
                }
                incr index
            }
            set point [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order [lindex $point 0]
            set here [lrange $point 1 2]
        }
    }
    return [scan_first_stage_off_end $order]
}

# Count the links that join two leaves, and their length
proc chain_figures {chains} {
    set cross 0
    set length 0
    set links 0
    foreach flops $chains {
        set previous ""
        foreach inst $flops {
            if {$previous ne ""} {
                incr links
                if {[leaf_of $previous] ne [leaf_of $inst]} {
                    incr cross
                }
                lassign [inst_point $previous] px py
                lassign [inst_point $inst] x y
                incr length [expr {abs($x - $px) + abs($y - $py)}]
            }
            set previous $inst
        }
    }
    list $links $cross [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set before [chain_figures $chains]
set core_chains [lrange $chains 0 14]
set core_flops [concat {*}$core_chains]
set new_chains [order_by_leaf $core_flops [lmap flops $core_chains {llength $flops}]]
lappend new_chains {*}[order_by_leaf [lindex $chains 15] [list [llength [lindex $chains 15]]]]
set after [chain_figures $new_chains]

# Note each chain's head net (the net on its first SI). Each scan_out port
# moves itself to the new last flop's QN: a cell between the old last flop
# and the port may be shared with other loads, or one of a pair of repair
# inverters, and moving its input would take those loads along or change
# the chain's polarity. The cells that then drive nothing are removed, and
# the clock tree stage buffers the port again.
set heads {}
set tails {}
set chain 0
foreach flops $chains {
    lappend heads [[[lindex $flops 0] findITerm SI] getNet]
    lappend tails [$block findBTerm "scan_out\[$chain\]"]
    incr chain
}

# Wire the new chains
set old_nets {}
foreach flops $new_chains head $heads tail $tails {
    set net $head
    foreach inst $flops {
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne $net} {
            lappend old_nets [$old getName]
            $scan_input disconnect
            $scan_input connect $net
        }
        $inst setDoNotTouch $keep
        set net [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $net} {
        lappend old_nets [[$tail getNet] getName]
        $tail disconnect
        $tail connect $net
    }
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        scan_remove_dead $net
    }
}

puts [format "scan_restitch: %d links, %d across clock leaves before, %d after" \
          [lindex $before 0] [lindex $before 1] [lindex $after 1]]
puts [format "scan_restitch: link length %.0f um before, %.0f um after (centre to centre, x plus y)" \
          [lindex $before 2] [lindex $after 2]]
set chain 0
foreach flops $new_chains {
    puts [format "scan_restitch: chain %2d  %5d flops" $chain [llength $flops]]
    incr chain
}
set path [scan_write_chains $new_chains flow/scan_restitch.tcl]
puts "scan_restitch: chain order written to $path"
