# Hold slack of every endpoint near a hold miss, by the class of its path
#
# Reads a layout (DEF) at one corner in the functional mode, with either
# its extracted parasitics (HOLD_SPEF) or wires estimated from placement
# (HOLD_SPEF=estimate, as the clock tree stage estimates them), and writes
# one row for each endpoint whose worst hold slack is under HOLD_SLACK_MAX:
# endpoint, class, slack, the hold buffers on the path and their delay.
# Classes follow scripts/count_hold_buffers.tcl: scan_si, qn_inverter (a
# flop's QN into an inverter, the functional shift paths), flop_d, sram,
# output_port; any other endpoint is 'other' and named in the log.
#
# Settings (environment): HOLD_LAYOUT, HOLD_SPEF, HOLD_SDC, HOLD_LIBRARIES,
# HOLD_LEFS, HOLD_CSV, PLATFORM_DIR, HOLD_SLACK_MAX (ps, default 40),
# HOLD_CORNER (a label for the log).

proc stop {text} {
    puts "hold_by_class: FAIL $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "set $name"
    }
    return $default
}

set layout [setting HOLD_LAYOUT]
set spef [setting HOLD_SPEF]
set sdc [setting HOLD_SDC]
set csv_path [setting HOLD_CSV]
set slack_max [setting HOLD_SLACK_MAX 40]
set corner [setting HOLD_CORNER ff]
foreach path [list $layout $sdc] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}
if {$spef ne "estimate" && ![file readable $spef]} {
    stop "cannot read $spef"
}

suppress_message STA 1111
suppress_message STA 1212
foreach library [setting HOLD_LIBRARIES] {
    if {![file readable $library]} {
        stop "cannot read $library"
    }
    read_liberty $library
}
foreach lef [setting HOLD_LEFS] {
    read_lef $lef
}
if {[catch {read_def $layout} message]} {
    stop "cannot read $layout: $message"
}

# Constraints against the built tree, as sign-off reads them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {[catch {source $sdc} message]} {
    stop "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# Parasitics: extracted, or estimated as the clock tree stage does
if {$spef eq "estimate"} {
    source [file join [file dirname [info script]] .. flow parasitics.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "hold_by_class: $corner: $layout, wires estimated from placement"
} else {
    if {[catch {read_spef $spef} message]} {
        stop "cannot read $spef: $message"
    }
    puts "hold_by_class: $corner: $layout, parasitics $spef"
}

proc cell_of {pin} {
    get_cells -of_objects $pin
}

proc is_hold_buffer_pin {pin} {
    regexp {^hold[0-9]+$} [get_full_name [cell_of $pin]]
}

# Class of a hold path from its points
proc path_class {end points} {
    set name [get_full_name $end]
    if {[get_property $end is_port]} {
        return output_port
    }
    set ref [get_property [cell_of $end] ref_name]
    if {[string match fakeram* $ref]} {
        return sram
    }
    if {[regexp {^(SDF|DFF)} $ref]} {
        set pin [lindex [split $name /] end]
        if {$pin eq "SI"} {
            return scan_si
        }
        if {$pin ne "D"} {
            return other
        }
        # The launch output, then the first cell after it that is not a
        # hold buffer
        set pins [lmap point $points {get_property $point pin}]
        set launch ""
        set next ""
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set pin_name [get_full_name $pin]
            if {$launch eq ""} {
                if {[get_property $pin direction] eq "output"} {
                    set launch $pin
                }
                continue
            }
            if {[get_property $pin direction] eq "input" && ![is_hold_buffer_pin $pin]} {
                set next $pin
                break
            }
        }
        if {$launch ne "" && $next ne ""
            && [regexp {^(SDF|DFF)} [get_property [cell_of $launch] ref_name]]
            && [lindex [split [get_full_name $launch] /] end] eq "QN"
            && [string match INV* [get_property [cell_of $next] ref_name]]} {
            return qn_inverter
        }
        return flop_d
    }
    return other
}

# The hold buffers on a path and the delay from the first one's input to
# the last one's output
proc path_padding {points} {
    set count 0
    set first ""
    set last ""
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || ![is_hold_buffer_pin $pin]} {
            continue
        }
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "input"} {
            incr count
            if {$first eq ""} {
                set first $arrival
            }
        } else {
            set last $arrival
        }
    }
    if {$count == 0} {
        return {0 0.0}
    }
    return [list $count [expr {$last - $first}]]
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $slack_max -sort_by_slack]
puts "hold_by_class: $corner: [llength $paths] endpoints with hold slack under $slack_max ps"

set file [open $csv_path w]
puts $file "# Generated by scripts/hold_by_class.tcl from $layout ([expr {$spef eq "estimate" ? "estimated wires" : $spef}]), corner $corner"
puts $file "endpoint,class,slack_ps,hold_buffers,padding_ps"
set counts [dict create]
set worst [dict create]
set others 0
foreach path $paths {
    set end [get_property $path endpoint]
    set points [get_property $path points]
    set class [path_class $end $points]
    set slack [get_property $path slack]
    lassign [path_padding $points] buffers padding
    if {$class eq "other"} {
        incr others
        if {$others <= 20} {
            puts "hold_by_class: $corner: other endpoint [get_full_name $end], slack [format %.1f $slack] ps"
        }
    }
    puts $file [format "%s,%s,%.2f,%d,%.2f" [get_full_name $end] $class $slack $buffers $padding]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
}
close $file
dict for {class count} $counts {
    puts [format "hold_by_class: %s: %-12s %6d endpoints under %s ps, worst %.1f ps" $corner $class $count \
              $slack_max [dict get $worst $class]]
}
puts "hold_by_class: wrote $csv_path"
puts "hold_by_class: PASS"
