# Port flop tracing

# Port groups: pattern, edge
set ::port_flop_groups {
    s_axis_* west
    m_axis_* east
    reg_*    north
}

proc port_trace_is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc port_trace_single {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc port_trace_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

# Trace a port to its flops through buffers and inverters only. These are the
# port buffer, hold buffers, and the inverter that a QN-only scan flop needs
# behind an output.
proc port_flops {bterm} {
    set flops {}
    set net [$bterm getNet]
    set seen {}
    if {[$bterm getIoType] eq "INPUT"} {
        set nets [list $net]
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
                if {[port_trace_is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                } elseif {[port_trace_single $inst]} {
                    lappend nets [[port_trace_pin $inst out] getNet]
                }
            }
        }
    } else {
        while {$net ne "NULL" && ![dict exists $seen $net]} {
            dict set seen $net 1
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[port_trace_is_flop $inst]} {
                lappend flops $inst
                break
            }
            if {![port_trace_single $inst]} {
                break
            }
            set net [[port_trace_pin $inst in] getNet]
        }
    }
    return [lsort -unique $flops]
}

# Centre of a port's pin shapes, in database units
proc port_pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance from a flop's centre to a port pin, in um
proc port_flop_distance {inst bterm micron} {
    set box [$inst getBBox]
    lassign [port_pin_centre $bterm] pin_x pin_y
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}
}
