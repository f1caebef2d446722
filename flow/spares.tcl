# Spare cells
#
# Clusters of spare gates, buffers and a scan flop for fixes in metal only,
# placed after global placement and legalized with the logic by the detailed
# placement that follows. Every standard cell must have a spare of each kind
# within the reach of flow/spare_lib.tcl (30 um, x plus y between centres).
# The clusters stand on a square grid whose pitch is the reach less the
# cluster's own extent and an allowance for legalization: the worst point of
# a square grid of pitch p lies p from its nearest point. A grid point in a
# macro or its keep-out moves to the nearest row area, and points that then
# crowd together are merged. Any cell still farther than the pitch from every
# cluster gets a cluster of its own at the nearest free row spot. A cluster
# in a port strip joins the strip's group, since legalization keeps every
# other cell out of a group's region.
#
# Each cluster's tie cell drives every input of the cluster, the flop's
# clock, scan input and scan enable too, so the flop is no clock sink and in
# no scan chain. The gates, the tie cell and the tie net are dont_touch; the
# flop is not, because the clock tree builder stops on a dont_touch flop.

#
# The hook runs inside a procedure of the flow, so the state shared by the
# procedures below lives in the namespace spares.

source [file join [file dirname [info script]] spare_lib.tcl]

namespace eval spares {
    # Allowance for legalization moves, in um
    variable legalize 4.0

    # Set by spares::run: the block's units, the cluster's size, the site
    # grid, the grid pitch, the free spots and the clusters by square
    variable dbu
    variable width
    variable height
    variable site_width
    variable row_height
    variable origin_x
    variable origin_y
    variable pitch
    variable spots {}
    variable cluster_bin
}

proc spares::fail {text} {
    error "spares: $text"
}

proc spares::um {value} {
    variable dbu
    expr {double($value) / $dbu}
}

# Take a zone {x0 y0 x1 y1} (both ends included) out of a list of spots
# {x0 y0 x1 y1 group}
proc spares::subtract {spots zone} {
    lassign $zone zx0 zy0 zx1 zy1
    set kept {}
    foreach spot $spots {
        lassign $spot x0 y0 x1 y1 group
        if {$zx0 > $x1 || $zx1 < $x0 || $zy0 > $y1 || $zy1 < $y0} {
            lappend kept $spot
            continue
        }
        if {$zx0 > $x0} {
            lappend kept [list $x0 $y0 [expr {$zx0 - 1}] $y1 $group]
        }
        if {$zx1 < $x1} {
            lappend kept [list [expr {$zx1 + 1}] $y0 $x1 $y1 $group]
        }
        set mx0 [expr {max($x0, $zx0)}]
        set mx1 [expr {min($x1, $zx1)}]
        if {$zy0 > $y0} {
            lappend kept [list $mx0 $y0 $mx1 [expr {$zy0 - 1}] $group]
        }
        if {$zy1 < $y1} {
            lappend kept [list $mx0 [expr {$zy1 + 1}] $mx1 $y1 $group]
        }
    }
    return $kept
}

# A value on a grid from origin with step, inside low to high, nearest to
# want; "" if the range holds no grid value
proc spares::on_grid {want low high origin step} {
    set value [expr {min(max($want, $low), $high)}]
    set value [expr {$origin + round(double($value - $origin) / $step) * $step}]
    if {$value < $low} {
        incr value $step
    }
    if {$value > $high} {
        incr value -$step
    }
    if {$value < $low || $value > $high} {
        return ""
    }
    return $value
}

# The free spot nearest to a cluster centre: {x y group distance}, x and y
# the cluster's lower left corner
proc spares::nearest_spot {cx cy {only_group ""}} {
    variable width
    variable height
    variable spots
    variable origin_x
    variable origin_y
    variable site_width
    variable row_height
    set want_x [expr {$cx - $width / 2}]
    set want_y [expr {$cy - $height / 2}]
    set best {}
    foreach spot $spots {
        lassign $spot x0 y0 x1 y1 group
        if {$only_group ne "" && ($group eq "" || [$group getName] ne $only_group)} {
            continue
        }
        set x [on_grid $want_x $x0 $x1 $origin_x $site_width]
        set y [on_grid $want_y $y0 $y1 $origin_y $row_height]
        if {$x eq "" || $y eq ""} {
            continue
        }
        set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$best eq "" || $distance < [lindex $best 3]} {
            set best [list $x $y $group $distance]
        }
    }
    if {$best eq ""} {
        fail "no row spot holds a cluster"
    }
    return $best
}

proc spares::centre {cluster} {
    variable width
    variable height
    lassign $cluster x y
    list [expr {$x + $width / 2}] [expr {$y + $height / 2}]
}

# Keep later clusters clear of a placed one, by a row and two sites
proc spares::claim {cluster} {
    variable spots
    variable width
    variable height
    variable site_width
    variable row_height
    lassign $cluster x y
    set gap_x [expr {2 * $site_width}]
    set spots [subtract $spots [list [expr {$x - $width - $gap_x + 1}] [expr {$y - $height - $row_height + 1}] \
                                    [expr {$x + $width + $gap_x - 1}] [expr {$y + $height + $row_height - 1}]]]
}

# Cluster centres in squares of the pitch's side, and the distance from a
# point to the nearest of them when it is within the pitch ("" otherwise)
proc spares::bin_clusters {clusters} {
    variable cluster_bin
    variable pitch
    array unset cluster_bin
    foreach cluster $clusters {
        lassign [centre $cluster] x y
        lappend cluster_bin([expr {$x / $pitch}],[expr {$y / $pitch}]) $x $y
    }
}

proc spares::nearest_cluster {x y} {
    variable cluster_bin
    variable pitch
    set bx [expr {$x / $pitch}]
    set by [expr {$y / $pitch}]
    set best ""
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$bx + $dx}],[expr {$by + $dy}]
            if {![info exists cluster_bin($key)]} {
                continue
            }
            foreach {cx cy} $cluster_bin($key) {
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                }
            }
        }
    }
    return $best
}

proc spares::run {} {
    variable legalize
    variable dbu
    variable width
    variable height
    variable site_width
    variable row_height
    variable origin_x
    variable origin_y
    variable pitch
    variable spots

    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # Rows: the site grid, each row's orientation, and the row area as
    # stacks of rows of one extent
    set rows [$block getRows]
    if {[llength $rows] == 0} {
        fail "the block has no rows"
    }
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set origin_x [[[lindex $rows 0] getBBox] xMin]
    set origin_y [[[lindex $rows 0] getBBox] yMin]
    set extents [dict create]
    foreach row $rows {
        set box [$row getBBox]
        set row_orient([$box yMin]) [$row getOrient]
        set origin_x [expr {min($origin_x, [$box xMin])}]
        set origin_y [expr {min($origin_y, [$box yMin])}]
        dict lappend extents [list [$box xMin] [$box xMax]] [$box yMin]
    }
    set row_area {}
    dict for {extent ys} $extents {
        lassign $extent x0 x1
        set ys [lsort -integer -unique $ys]
        set start [lindex $ys 0]
        set last $start
        foreach y [concat [lrange $ys 1 end] [list ""]] {
            if {$y ne "" && $y == $last + $row_height} {
                set last $y
                continue
            }
            lappend row_area [list $x0 $start $x1 [expr {$last + $row_height}]]
            set start $y
            set last $y
        }
    }

    # The cluster: each cell's offset from the cluster's lower left corner
    set layout {}
    set width 0
    set row_count 0
    foreach row $::spare_rows {
        set x 0
        foreach {suffix name} $row {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                fail "the library has no $name"
            }
            if {[$master getHeight] != $row_height} {
                fail "$name is not one row high"
            }
            lappend layout [list $suffix $master $x $row_count]
            incr x [$master getWidth]
        }
        set width [expr {max($width, $x)}]
        incr row_count
    }
    set height [expr {$row_count * $row_height}]
    set extent 0
    foreach cell $layout {
        lassign $cell suffix master x row
        set reach_x [expr {abs(2 * $x + [$master getWidth] - $width)}]
        set reach_y [expr {abs((2 * $row + 1) * $row_height - $height)}]
        set extent [expr {max($extent, ($reach_x + $reach_y) / 2)}]
    }

    # Grid pitch from the reach, rounded down to half a micron
    set pitch_um [expr {floor(2 * ($::spare_reach - [um $extent] - $legalize)) / 2.0}]
    set pitch [expr {round($pitch_um * $dbu)}]
    puts [format "spares: cluster of %d cells, %.2f x %.2f um, cells up to %.2f um from its centre" \
              [llength $layout] [um $width] [um $height] [um $extent]]
    puts [format "spares: grid pitch %.1f um = %.1f um reach - %.2f um cluster extent - %.1f um for legalization, rounded down" \
              $pitch_um $::spare_reach [um $extent] $legalize]

    # Spots for a cluster's lower left corner, both ends included: in the
    # row area outside the port strips, and inside each strip for clusters
    # that join its group
    set spots {}
    foreach box $row_area {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 >= $width && $y1 - $y0 >= $height} {
            lappend spots [list $x0 $y0 [expr {$x1 - $width}] [expr {$y1 - $height}] ""]
        }
    }
    set strip_spots {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        set group [expr {[llength $groups] ? [lindex $groups 0] : ""}]
        foreach box [$region getBoundaries] {
            set gx0 [$box xMin]
            set gy0 [$box yMin]
            set gx1 [$box xMax]
            set gy1 [$box yMax]
            set spots [subtract $spots [list [expr {$gx0 - $width + 1}] [expr {$gy0 - $height + 1}] \
                                            [expr {$gx1 - 1}] [expr {$gy1 - 1}]]]
            if {$group eq ""} {
                continue
            }
            foreach area $row_area {
                lassign $area x0 y0 x1 y1
                set x0 [expr {max($x0, $gx0)}]
                set y0 [expr {max($y0, $gy0)}]
                set x1 [expr {min($x1, $gx1) - $width}]
                set y1 [expr {min($y1, $gy1) - $height}]
                if {$x1 >= $x0 && $y1 >= $y0} {
                    lappend strip_spots [list $x0 $y0 $x1 $y1 $group]
                }
            }
        }
    }
    lappend spots {*}$strip_spots

    # Grid points over the core, centred on it; a point outside the row
    # area fell in a macro or its keep-out
    set grid {}
    set moved 0
    set core_w [$core dx]
    set core_h [$core dy]
    set columns [expr {max(1, int(ceil(double($core_w) / $pitch)))}]
    set lines [expr {max(1, int(ceil(double($core_h) / $pitch)))}]
    set start_x [expr {[$core xMin] + ($core_w - ($columns - 1) * $pitch) / 2}]
    set start_y [expr {[$core yMin] + ($core_h - ($lines - 1) * $pitch) / 2}]
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set gx [expr {$start_x + $i * $pitch}]
            set gy [expr {$start_y + $j * $pitch}]
            set in_rows 0
            foreach area $row_area {
                lassign $area x0 y0 x1 y1
                if {$gx >= $x0 && $gx < $x1 && $gy >= $y0 && $gy < $y1} {
                    set in_rows 1
                    break
                }
            }
            incr moved [expr {!$in_rows}]
            set spot [nearest_spot $gx $gy]
            lappend grid [lrange $spot 0 2]
        }
    }
    set grid_points [llength $grid]

    # Merge clusters that moved to within half a pitch of each other
    set merged 0
    while {1} {
        set pair {}
        set count [llength $grid]
        for {set a 0} {$a < $count && $pair eq {}} {incr a} {
            lassign [centre [lindex $grid $a]] ax ay
            for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
                lassign [centre [lindex $grid $b]] bx by
                if {abs($ax - $bx) + abs($ay - $by) < $pitch / 2} {
                    set pair [list $a $b [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
                    break
                }
            }
        }
        if {$pair eq {}} {
            break
        }
        lassign $pair a b mx my
        set grid [lreplace [lreplace $grid $b $b] $a $a [lrange [nearest_spot $mx $my] 0 2]]
        incr merged
    }
    set clusters $grid
    foreach cluster $clusters {
        claim $cluster
    }

    # Cover each placed standard cell but fill that is still farther than
    # the pitch from every cluster, farthest first, by a cluster at the
    # nearest free row spot
    bin_clusters $clusters
    set uncovered {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [nearest_cluster $x $y]
        if {$distance eq "" || $distance > $pitch} {
            lappend uncovered [list [$inst getName] $x $y [expr {$distance eq "" ? 1e12 : $distance}]]
        }
    }
    set before_extra [llength $uncovered]
    set extra 0
    set uncovered [lsort -real -decreasing -index 3 $uncovered]
    while {[llength $uncovered]} {
        set uncovered [lassign $uncovered first]
        lassign $first name x y
        set spot [lrange [nearest_spot $x $y] 0 2]
        lassign [centre $spot] sx sy
        if {abs($sx - $x) + abs($sy - $y) > $pitch} {
            fail [format "the nearest free row spot to %s lies %.1f um from it" $name [um [expr {abs($sx - $x) + abs($sy - $y)}]]]
        }
        lappend clusters $spot
        claim $spot
        incr extra
        set kept {}
        foreach target $uncovered {
            lassign $target name x y
            if {abs($sx - $x) + abs($sy - $y) > $pitch} {
                lappend kept $target
            }
        }
        set uncovered $kept
    }
    puts [format "spares: %d grid points, %d moved out of macros and keep-outs, %d merged, %d clusters added for %d cells farther than %.1f um" \
              $grid_points $moved $merged $extra $before_extra $pitch_um]

    # Add the strips' own clusters, nearest to the centre of their flops
    foreach {strip count} $::spare_strip_clusters {
        set group [$block findGroup $strip]
        if {$group eq "NULL"} {
            fail "no group $strip for its spare clusters"
        }
        set sum_x 0
        set sum_y 0
        set members [$group getInsts]
        foreach inst $members {
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $members] == 0} {
            fail "group $strip has no cells"
        }
        for {set k 0} {$k < $count} {incr k} {
            set spot [lrange [nearest_spot [expr {$sum_x / [llength $members]}] \
                                  [expr {$sum_y / [llength $members]}] $strip] 0 2]
            lappend clusters $spot
            claim $spot
        }
        puts "spares: $count more clusters in $strip"
    }

    # Number the clusters south to north, west to east
    set clusters [lsort -integer -index 1 [lsort -integer -index 0 $clusters]]
    if {[llength $clusters] > 1000} {
        fail "[llength $clusters] clusters do not fit three-digit numbers"
    }

    # Make the clusters
    set number 0
    set in_strips [dict create]
    foreach cluster $clusters {
        lassign $cluster x y group
        set tie_net [odb::dbNet_create $block [spare_name $number tie]]
        if {$tie_net eq "NULL"} {
            fail "net [spare_name $number tie] exists already"
        }
        set insts {}
        set tie ""
        foreach cell $layout {
            lassign $cell suffix master dx row
            set name [spare_name $number $suffix]
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                fail "cell $name exists already"
            }
            set cell_y [expr {$y + $row * $row_height}]
            if {[info exists row_orient($cell_y)]} {
                $inst setOrient $row_orient($cell_y)
            }
            $inst setLocation [expr {$x + $dx}] $cell_y
            $inst setPlacementStatus PLACED
            if {$group ne ""} {
                $group addInst $inst
                dict incr in_strips [$group getName]
            }
            if {$suffix eq $::spare_tie_cell} {
                set tie $inst
            }
            lappend insts $suffix $inst
        }
        foreach {suffix inst} $insts {
            foreach iterm [$inst getITerms] {
                if {$inst eq $tie ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {$suffix ne $::spare_flop_cell} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        incr number
    }
    global_connect

    # Figures
    lassign [spare_areas $block] count spare_area cell_area
    set share [expr {100.0 * $spare_area / $cell_area}]
    puts [format "spares: %d clusters, %d spare cells, %.1f um2, %.2f%% of the %.1f um2 of standard cells (%.0f%% to %.0f%% allowed)" \
              [llength $clusters] $count $spare_area $share $cell_area $::spare_area_least $::spare_area_most]
    dict for {strip cells} $in_strips {
        puts "spares: $cells spare cells joined the group of $strip"
    }
    dict for {kind figures} [spare_coverage $block] {
        lassign $figures worst cell beyond spares
        puts [format "spares: %-6s %4d cells, worst distance at global placement %.1f um (%s)" $kind $spares $worst $cell]
    }
    if {$share < $::spare_area_least || $share > $::spare_area_most} {
        fail [format "the spares take %.2f%% of the standard-cell area, outside %.0f%% to %.0f%%" \
                  $share $::spare_area_least $::spare_area_most]
    }
}

spares::run
