# Pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the band edges and the channels of the north band
set north {}
set band_ly $core_uy
set band_uy $core_ly
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {$uy >= $core_uy - 0.001} {
        lappend north [list $lx $ux]
        set band_ly [expr {min($band_ly, $ly)}]
    } else {
        set band_uy [expr {max($band_uy, $uy)}]
    }
}
set north [lsort -real -index 0 $north]
set west_ux [lindex $north 0 0]
set east_lx [lindex $north end 1]
set channels {}
foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 1.0} {
        lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
}
if {[llength $channels] == 0 || $band_ly <= $band_uy} {
    error "pins: the macro bands are not in place"
}
lassign [lindex $channels [expr {[llength $channels] / 2}]] middle_lx middle_ux

# Edge ranges: the centre band on the sides, the regions on top
set side [format "%.2f-%.2f" $band_uy $band_ly]
set west_top [format "%.2f-%.2f" $core_lx $west_ux]
set east_top [format "%.2f-%.2f" $east_lx $core_ux]
set middle_top [format "%.2f-%.2f" $middle_lx $middle_ux]
puts "pins: sides $side, west $west_top, east $east_top, middle channel $middle_top"

# Constrain each group
set groups [list \
    left $side {s_axis_*} \
    right $side {m_axis_*} \
    top $east_top {reg_* ctl_clk ctl_rst_n} \
    top $west_top {scan_*} \
    top $middle_top {clk rst_n}]
foreach {edge range patterns} $groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {[llength $names] == 0} {
        error "pins: no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region $edge:$range
}

# Check that every signal port is in a group
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set matched 0
    foreach {edge range patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
    }
    if {!$matched} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] > 0} {
    error "pins: no region for [join $loose {, }]"
}
