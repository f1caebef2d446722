# Pin plan

# Pin groups: edge, layer, stretch of the edge, direction of the order, the
# widest span allowed, and the pins in order. A bus name stands for its bits
# from 0 up, and "-" for a slot left free beside a clock.
set ::pin_groups {
    pixel_input west M6 centre_band north 6.0
        {s_axis_tdata s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready}
    result_output east M6 centre_band north 11.0
        {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tready}
    scan north M7 west_region east 5.5
        {scan_in scan_en scan_out}
    core_clock north M7 middle_channel east 1.0
        {- clk - rst_n}
    register north M7 east_region east 12.0
        {- ctl_clk - ctl_rst_n reg_req reg_write reg_ack reg_addr reg_wdata reg_rdata}
}

# Give every pin the layer's least width, on every second track. M6 and M7
# allow no width between the least (0.032 um) and 0.16 um, so a long bus
# keeps its coupling down by the free track between its wires instead.
set ::pin_track_step 2
set ::pin_length 0.5

# Expand a group's names into ports or free slots, bits in index order
proc pin_plan_members {block names} {
    set members {}
    foreach name $names {
        if {$name eq "-"} {
            lappend members -
            continue
        }
        set bits {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
                lappend bits [list $index $port]
            }
        }
        if {[llength $bits] == 0} {
            error "pin plan: no port matches $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend members [lindex $bit 1]
        }
    }
    return $members
}

# Find the stretches of the edges from the macro bands: the centre band on
# the sides, the west and east regions and the middle channel on top
proc pin_plan_stretches {block} {
    set core [$block getCoreArea]
    set band_low [$core yMax]
    set band_high [$core yMin]
    set west_end [$core xMax]
    set east_start [$core xMin]
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set west_end [expr {min($west_end, [$box xMin])}]
        set east_start [expr {max($east_start, [$box xMax])}]
        if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
            set band_low [expr {min($band_low, [$box yMin])}]
            lappend north [list [$box xMin] [$box xMax]]
        } else {
            set band_high [expr {max($band_high, [$box yMax])}]
        }
    }
    set channels {}
    set north [lsort -integer -index 0 $north]
    foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
        if {[lindex $right 0] - [lindex $left 1] > 0} {
            lappend channels [list [lindex $left 1] [lindex $right 0]]
        }
    }
    if {[llength $channels] == 0 || $band_low <= $band_high} {
        error "pin plan: the macro bands are not in place"
    }
    return [dict create \
        centre_band [list $band_high $band_low] \
        west_region [list [$core xMin] $west_end] \
        east_region [list $east_start [$core xMax]] \
        middle_channel [lindex $channels [expr {[llength $channels] / 2}]]]
}

# Find the stretches along an edge that a layer's supply straps close, each
# widened by the spacing of a plan wire
proc pin_plan_straps {block layer edge spacing} {
    set closed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$edge in {west east}} {
                    lappend closed [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
                } else {
                    lappend closed [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
                }
            }
        }
    }
    return $closed
}
