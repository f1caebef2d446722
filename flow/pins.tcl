# Pin placement

source [file join [file dirname [info script]] pin_plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stretches [pin_plan_stretches $block]
set length [expr {round($::pin_length * $micron)}]

# Walk the slots of one layer up from a track, skipping the straps
proc free_slots {start step count closed width} {
    set slots {}
    set position $start
    while {[llength $slots] < $count} {
        set free 1
        foreach range $closed {
            lassign $range low high
            if {$position + $width / 2 > $low && $position - $width / 2 < $high} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $position
        }
        incr position $step
    }
    return $slots
}

set placed {}
foreach {group edge layer_name stretch direction span names} $::pin_groups {
    set layer [$tech findLayer $layer_name]
    set members [pin_plan_members $block $names]
    set width [$layer getWidth]
    set closed [pin_plan_straps $block $layer $edge [expr {$::pin_track_step * [$layer getPitch] - $width}]]

    # Take the layer's tracks across the edge
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
        lassign [$grid getGridPatternY 0] origin track_count pitch
    } else {
        lassign [$grid getGridPatternX 0] origin track_count pitch
    }
    set step [expr {$::pin_track_step * $pitch}]

    # Centre the group on its stretch, the straps' gaps included
    lassign [dict get $stretches $stretch] low high
    set centre [expr {($low + $high) / 2}]
    set start [expr {$origin + $pitch * round(($centre - [llength $members] * $step / 2.0 - $origin) / $pitch)}]
    for {set pass 0} {$pass < 2} {incr pass} {
        set slots [free_slots $start $step [llength $members] $closed $width]
        set middle [expr {([lindex $slots 0] + [lindex $slots end]) / 2.0}]
        incr start [expr {$pitch * round(($centre - $middle) / $pitch)}]
    }
    set slots [free_slots $start $step [llength $members] $closed $width]
    set first [lindex $slots 0]
    set last [lindex $slots end]
    if {$first < $low || $last > $high} {
        error "pins: $group does not fit its stretch $stretch"
    }
    puts [format "pins: %s on the %s edge, %s, %.3f to %.3f um, %d slots at %.3f um" $group $edge $layer_name \
        [expr {double($first) / $micron}] [expr {double($last) / $micron}] [llength $members] \
        [expr {double($step) / $micron}]]

    # Place each pin at the die edge, fixed
    foreach member $members position $slots {
        if {$member eq "-"} {
            continue
        }
        switch $edge {
            west {set x [expr {[$die xMin] + $length / 2}]; set y $position; set size [list $length $width]}
            east {set x [expr {[$die xMax] - $length / 2}]; set y $position; set size [list $length $width]}
            north {set x $position; set y [expr {[$die yMax] - $length / 2}]; set size [list $width $length]}
        }
        place_pin -pin_name $member -layer $layer_name \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -pin_size [lmap value $size {expr {double($value) / $micron}}]
        lappend placed $member
    }
}

# Check that every signal port has its place
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] > 0} {
    error "pins: no group for [join $loose {, }]"
}
