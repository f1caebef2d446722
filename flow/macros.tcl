# Line SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set channel $::env(SRAM_CHANNEL)

# Find the line SRAMs by their ring slot
set srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_slice\\?\[(\d+)\\?\]} $name -> slot]} {
        error "macros: cannot tell the ring slot of macro $name"
    }
    dict set srams $slot $inst
}
if {[dict size $srams] != 20} {
    error "macros: expected 20 line SRAMs, found [dict size $srams]"
}
set master [[dict get $srams 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Centre the bands, starting on a site
set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]
set band_width [expr {10 * $width + 5 * $channel}]
set band_x [expr {$core_lx + round(($core_ux - $core_lx - $band_width) / 2 / $site_width) * $site_width}]

# Classes 0 and 1 go north and classes 2 and 3 south, five macros of one
# class side by side. Each pair is MY then R0, pins facing its channel.
set bands [list \
    [list [expr {$core_uy - $height}] {0 1}] \
    [list $core_ly {2 3}]]
foreach band $bands {
    lassign $band y classes
    set position 0
    foreach class $classes {
        for {set group 0} {$group < 5} {incr group} {
            set inst [dict get $srams [expr {$class + 4 * $group}]]
            set pair [expr {$position / 2}]
            set x [expr {$band_x + $pair * (2 * $width + $channel)}]
            if {$position % 2 == 0} {
                set orient MY
            } else {
                set x [expr {$x + $width + $channel}]
                set orient R0
            }
            # Place exactly, as snapping would open the abutments between pairs
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            incr position
        }
    }
}

# Block narrow channels, whose rows would get no taps
set min_channel 14.0
foreach band $bands {
    lassign $band y
    set edges [list $core_lx]
    set insts {}
    dict for {slot inst} $srams {
        if {[expr {double([[$inst getBBox] yMin]) / $dbu}] == $y} {
            lappend insts $inst
        }
    }
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] {
        set box [$inst getBBox]
        lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
    lappend edges $core_ux
    foreach {left right} $edges {
        set gap [expr {$right - $left}]
        if {$gap > 0.001 && $gap < $min_channel} {
            puts "macros: blocking a channel of [format %.2f $gap] um at x = [format %.2f $left]"
            create_blockage -region [list $left $y [expr {$left + $gap}] [expr {$y + $height}]]
        }
    }
}

# Check every macro: inside the core, legal orientation, pins on M4 tracks,
# and no overlap
set m4_pitch 0.048
set die_ly [expr {double([[$block getDieArea] yMin]) / $dbu}]
set faults {}
set boxes {}
dict for {slot inst} $srams {
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    set name [$inst getName]
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
        lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name is placed [$inst getOrient]"
    }
    set steps [expr {($ly - $die_ly) / $m4_pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
        lappend faults "$name at y = $ly is off the M4 tracks"
    }
    foreach other $boxes {
        lassign $other other_name olx oly oux ouy
        if {$lx < $oux - 1e-6 && $olx < $ux - 1e-6 && $ly < $ouy - 1e-6 && $oly < $uy - 1e-6} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
}
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "macros: ERROR: $fault"
    }
    error "macros: [llength $faults] illegal macro placements"
}
puts "macros: placed [dict size $srams] line SRAMs in two bands of [format %.2f $band_width] um from x = [format %.3f $band_x]"
