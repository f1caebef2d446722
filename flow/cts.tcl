# Clock tree completion

source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin of a net nearest to a point, in microns
proc nearest_net_pin {net x y dbu} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_x [expr {double($pin_x) / $dbu}]
        set pin_y [expr {double($pin_y) / $dbu}]
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $pin_x $pin_y]
        }
    }
    return $best
}

# Line SRAM clock pins: on the designed tree, balance its groups and feed
# the SRAM branch; otherwise hang each SRAM on the tree net nearest in time
# and place
if {$::env(CLOCK_TRUNK)} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    source [file join [file dirname [info script]] clock_sram.tcl]
} else {
    # Find the mean flop arrival of the register tree at the slow corner
    estimate_parasitics -placement
    lassign [clock_sinks clk] flops
    set flop_arrivals [lmap pin $flops {get_property $pin arrival_max_rise}]
    lassign [clock_spread $flop_arrivals] flop_mean
    set lead $::env(SRAM_CLOCK_LEAD)
    set target [expr {$flop_mean - $lead}]
    puts [format "cts: flops at %.1f ps, line SRAM clock pins aimed at %.1f ps" $flop_mean $target]

    # List the buffered clock nets with the place and arrival of their driver
    set candidates {}
    foreach net [clock_tree_nets clk] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set arrival [get_property [get_pins $name] arrival_max_rise]
            lappend candidates [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival]
        }
    }
    puts "cts: [llength $candidates] buffered clock nets to choose from"

    # Give each line SRAM a buffer of its own beside its clock pin, fed from the
    # nearest tree net that arrives 15 to 150 ps before the aim, which leaves
    # room for the buffers and their wire. This first choice only measures what
    # they take; the tree's levels leave gaps of tens of ps, so the window is
    # wide. A tap buffer at the tree net's nearest pin drives the feed wire,
    # because that wire, up to 130 um, on the tree net itself delayed the
    # registers below the net by up to 60 ps.
    set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set index 0
    set sram_buffers {}
    foreach pin $::sram_clock_pins {
        set inst [$pin getInst]
        lassign [$pin getAvgXY] found x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        set best {}
        foreach candidate $candidates {
            lassign $candidate net net_x net_y arrival
            if {$arrival < $target - 150 || $arrival > $target - 15} {
                continue
            }
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net $arrival]
            }
        }
        if {$best eq ""} {
            error "cts: no clock net arrives 15 to 150 ps before [format %.1f $target] ps"
        }
        lassign $best distance source arrival

        # Place the buffer in the channel that the pin faces
        set box [$inst getBBox]
        set width [expr {double([$buffer_master getWidth]) / $dbu}]
        if {$x - double([$box xMin]) / $dbu < double([$box xMax]) / $dbu - $x} {
            set buffer_x [expr {double([$box xMin]) / $dbu - $width - 1.0}]
        } else {
            set buffer_x [expr {double([$box xMax]) / $dbu + 1.0}]
        }
        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
        $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net

        # Tap the tree net at its pin nearest to the buffer
        lassign [nearest_net_pin $source $buffer_x $y $dbu] tap_distance tap_x tap_y
        set tap [odb::dbInst_create $block $buffer_master sram_clock_tap_$index]
        $tap setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
        $tap setPlacementStatus PLACED
        set feed [odb::dbNet_create $block sram_clock_feed_$index]
        $feed setSigType CLOCK
        [$tap findITerm A] connect $source
        [$tap findITerm Y] connect $feed
        [$buffer findITerm A] connect $feed
        lappend sram_buffers [list $pin $buffer $arrival $tap]
        incr index
    }
    detailed_placement
    estimate_parasitics -placement

    # Move each tap to a net that is earlier by what the buffers and the wire to
    # the macro took, as measured after legalizing. Distance is weighed at 0.5 ps
    # a micron, so that a near net wins over a far one slightly closer in time.
    foreach entry $sram_buffers {
        lassign $entry pin buffer source_arrival tap
        set inst [$pin getInst]
        set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        set aim [expr {$target - ($pin_arrival - $source_arrival)}]
        lassign [$buffer getLocation] x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        set best {}
        foreach candidate $candidates {
            lassign $candidate net net_x net_y arrival
            lassign [nearest_net_pin $net $x $y $dbu] distance tap_x tap_y
            set cost [expr {abs($arrival - $aim) + 0.5 * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $arrival $distance $tap_x $tap_y]
            }
        }
        lassign $best cost source arrival distance tap_x tap_y
        set input [$tap findITerm A]
        $input disconnect
        $input connect $source
        $tap setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
        puts [format "cts: %s at %.1f ps through its buffer, now fed from %s at %.1f ps, %.0f um away" \
            [$inst getName] $pin_arrival [$source getName] $arrival $distance]
    }
    detailed_placement
    estimate_parasitics -placement
    foreach entry $sram_buffers {
        set inst [[lindex $entry 0] getInst]
        puts [format "cts: %s clock pin at %.1f ps" [$inst getName] \
            [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
    }
}

# Order the scan chains again, leaf by leaf, now that the tree is built
source [file join [file dirname [info script]] scan_restitch.tcl]

# Buffer each output port that the scan stitch moved onto a flop output
set port_buffer [[ord::get_db] findMaster $::env(OUTPUT_PORT_BUFFER)]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$port getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${name}_port]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setDoNotTouch 1
    puts "cts: buffered [$port getName], which [[$driver getInst] getName] drove"
}
detailed_placement

# Constrain again against the built tree, so that the port budgets count
# from the mean flop arrival
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the slack and the tree
foreach corner {slow fast} {
    puts [format "cts: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns
report_wns
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.txt cts
