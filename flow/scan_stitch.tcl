# Scan chain stitching

source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]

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
    if {![string match SDFH* $master] || [scan_is_spare $inst]} {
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
set path [scan_write_chains $chains flow/scan_stitch.tcl]
puts "scan_stitch: chain order written to $path"
