# Spare cells: what a cluster holds and how far they stand from the logic,
# shared by their placement (flow/spares.tcl), the layout check
# (scripts/check_layout.tcl) and the pictures (flow/picture.tcl)

# Every standard cell that is not a spare or fill must have a spare of each
# kind within this distance, in um, x plus y from cell centre to cell centre
set ::spare_reach 30.0

# Total spare area, in percent of the standard-cell area (every standard
# cell that is neither a spare nor fill): at least enough for the fixes of
# the plan's Spares section, at most what leaves routing and fill room
set ::spare_area_least 1.0
set ::spare_area_most 3.0

# One cluster: name suffix and cell, in two rows from the west, the lower row
# first. The tie cell drives every input of the cluster.
set ::spare_rows {
    {
        nand2_0 NAND2x1_ASAP7_75t_R
        nand2_1 NAND2x1_ASAP7_75t_R
        nor2_0  NOR2x1_ASAP7_75t_R
        nor2_1  NOR2x1_ASAP7_75t_R
        and2    AND2x2_ASAP7_75t_R
        or2     OR2x2_ASAP7_75t_R
        tielo   TIELOx1_ASAP7_75t_R
        inv_0   INVx1_ASAP7_75t_R
        inv_1   INVx1_ASAP7_75t_R
        buf2    BUFx2_ASAP7_75t_R
        buf4    BUFx4_ASAP7_75t_R
    }
    {
        xor2    XOR2x1_ASAP7_75t_R
        xnor2   XNOR2x1_ASAP7_75t_R
        aoi21   AOI21x1_ASAP7_75t_R
        oai21   OAI21x1_ASAP7_75t_R
        sdff    SDFHx1_ASAP7_75t_R
    }
}
# Clusters beyond the grid's in a port strip. A fix on the record bits
# needs about ten two-input gates and their fan-out buffers beside the
# result port flops, within the 0.5 ns that the output budget leaves them;
# one cluster 10 to 40 um away cost 90 ps at SS on that path.
set ::spare_strip_clusters {ports_east 4}

set ::spare_tie_cell tielo
set ::spare_flop_cell sdff

# Spare names: spare_cNNN_<suffix>, and the tie net spare_cNNN_tie
proc spare_name {cluster suffix} {
    format "spare_c%03d_%s" $cluster $suffix
}

proc spare_is {name} {
    regexp {^spare_c[0-9]+_} $name
}

# The kind of a spare: its suffix without the copy number (nand2_1 is a
# nand2), or "" for a name that is not a spare
proc spare_kind {name} {
    if {![regexp {^spare_c[0-9]+_(.+)$} $name -> suffix]} {
        return ""
    }
    regsub {_[0-9]+$} $suffix ""
}

proc spare_kinds {} {
    set kinds {}
    foreach row $::spare_rows {
        foreach {suffix master} $row {
            set kind [regsub {_[0-9]+$} $suffix ""]
            if {$kind ni $kinds} {
                lappend kinds $kind
            }
        }
    }
    return $kinds
}

# Coverage of the standard cells by the spares of each kind. For every
# placed standard cell that is neither a spare nor fill, the distance to the
# nearest spare of each kind, x plus y between centres. Returns a dict from
# kind to {worst distance in um, the cell at the worst distance, how many
# cells lie beyond the reach, spares of the kind}; a kind without any spare
# has worst distance -1.
proc spare_coverage {block} {
    set dbu [$block getDbUnitsPerMicron]
    # Centres are kept doubled (xMin + xMax), so that they stay whole
    set reach [expr {round(2 * $::spare_reach * $dbu)}]
    set kinds [spare_kinds]
    foreach kind $kinds {
        set all($kind) {}
    }

    # Spares by kind, and in squares of the reach's side
    set targets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[$box xMin] + [$box xMax]}]
        set y [expr {[$box yMin] + [$box yMax]}]
        set name [$inst getName]
        set kind [spare_kind $name]
        if {$kind ne "" && [info exists all($kind)]} {
            lappend all($kind) $x $y
            lappend square($kind,[expr {$x / $reach}],[expr {$y / $reach}]) $x $y
        } elseif {![spare_is $name]} {
            lappend targets $name $x $y
        }
    }

    # Cells in bins of a twelfth of the reach (2.5 um); the nearest spare to
    # any point of a bin is among the spares no farther from the bin than
    # the bin's farthest point is from its best spare
    set step [expr {max(1, $reach / 12)}]
    foreach {name x y} $targets {
        lappend bin([expr {$x / $step}],[expr {$y / $step}]) $name $x $y
    }
    set result {}
    foreach kind $kinds {
        set worst -1
        set worst_cell ""
        set beyond 0
        if {[llength $all($kind)] == 0} {
            dict set result $kind [list -1.0 "" [expr {[llength $targets] / 3}] 0]
            continue
        }
        foreach key [array names bin] {
            lassign [split $key ,] bx by
            set x0 [expr {$bx * $step}]
            set y0 [expr {$by * $step}]
            set x1 [expr {$x0 + $step - 1}]
            set y1 [expr {$y0 + $step - 1}]
            # Spares in the 3 x 3 squares around the bin's square; if none
            # lies within the reach of all of the bin, take all spares
            set sx [expr {$x0 / $reach}]
            set sy [expr {$y0 / $reach}]
            set near {}
            if {$x1 / $reach == $sx && $y1 / $reach == $sy} {
                foreach dx {-1 0 1} {
                    foreach dy {-1 0 1} {
                        set skey $kind,[expr {$sx + $dx}],[expr {$sy + $dy}]
                        if {[info exists square($skey)]} {
                            lappend near {*}$square($skey)
                        }
                    }
                }
            }
            set bound ""
            foreach {px py} $near {
                set far [expr {max(abs($px - $x0), abs($px - $x1)) + max(abs($py - $y0), abs($py - $y1))}]
                if {$bound eq "" || $far < $bound} {
                    set bound $far
                }
            }
            if {$bound eq "" || $bound > $reach} {
                set near $all($kind)
                set bound ""
                foreach {px py} $near {
                    set far [expr {max(abs($px - $x0), abs($px - $x1)) + max(abs($py - $y0), abs($py - $y1))}]
                    if {$bound eq "" || $far < $bound} {
                        set bound $far
                    }
                }
            }
            set candidates {}
            foreach {px py} $near {
                set gap [expr {($px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)) \
                               + ($py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0))}]
                if {$gap <= $bound} {
                    lappend candidates $px $py
                }
            }
            foreach {name x y} $bin($key) {
                set best ""
                foreach {px py} $candidates {
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                    }
                }
                if {$best > $reach} {
                    incr beyond
                }
                if {$best > $worst} {
                    set worst $best
                    set worst_cell $name
                }
            }
        }
        dict set result $kind [list [expr {$worst / 2.0 / $dbu}] $worst_cell $beyond [expr {[llength $all($kind)] / 2}]]
    }
    return $result
}

# Area of the spares and of the other standard cells (fill left out), in um2
proc spare_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set spare 0.0
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[spare_is [$inst getName]]} {
            set spare [expr {$spare + $area}]
            incr count
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $count $spare $cells
}
