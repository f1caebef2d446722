# Clock tree figures

# Split the rising-edge clock pins of a clock into flops and macros
proc clock_sinks {clock} {
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    return [list $flops $macros]
}

# Mean, least and largest of a list of numbers
proc clock_spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Follow a clock from its port through buffers and inverters, up to the
# first sink that is neither
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Write skew, insertion delay and clock-pin slew of each clock to a file
# and to the log
proc report_clock_tree {path stage {fanout_bound 64}} {
    set report [open $path w]
    foreach clock {clk ctl_clk} {
        lassign [clock_sinks $clock] flops macros
        if {[llength $flops] == 0} {
            error "clock_tree: $clock reaches no flop"
        }
        set late [lmap pin $flops {get_property $pin arrival_max_rise}]
        set early [lmap pin $flops {get_property $pin arrival_min_rise}]
        set slews [lmap pin [concat $flops $macros] {get_property $pin slew_max}]
        lassign [clock_spread $late] mean first last
        lassign [clock_spread $early] early_mean early_first early_last
        set lines [list \
            "flops [llength $flops], macros [llength $macros]" \
            [format "late insertion delay mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" $mean $first $last [expr {$last - $first}]] \
            [format "early insertion delay mean %.1f ps, %.1f to %.1f ps" $early_mean $early_first $early_last] \
            [format "largest clock-pin slew %.1f ps" [tcl::mathfunc::max {*}$slews]]]
        if {[llength $macros] > 0} {
            set macro_late [lmap pin $macros {get_property $pin arrival_max_rise}]
            lassign [clock_spread $macro_late] macro_mean macro_first macro_last
            lappend lines [format "macro clock pins mean %.1f ps, %.1f to %.1f ps, %.1f ps ahead of the flops" \
                $macro_mean $macro_first $macro_last [expr {$mean - $macro_mean}]]
        }
        foreach line $lines {
            puts $report "$stage $clock: $line"
            puts "clock_tree: $stage $clock: $line"
        }
    }

    # Check the scan enable tree: every scan flop behind buffers, no net
    # driving more than the fanout bound
    set worst_fanout 0
    set scan_pins 0
    foreach net [clock_tree_nets scan_en] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            if {[[$iterm getMTerm] getName] eq "SE"} {
                incr scan_pins
            }
        }
        set worst_fanout [expr {max($worst_fanout, $loads)}]
    }
    set scan_slew [tcl::mathfunc::max {*}[lmap pin [get_pins -hierarchical */SE] {get_property $pin slew_max}]]
    set line [format "scan_en reaches %d SE pins, largest fanout of its nets %d, largest SE slew %.1f ps" \
        $scan_pins $worst_fanout $scan_slew]
    puts $report "$stage scan_en: $line"
    puts "clock_tree: $stage scan_en: $line"
    if {$worst_fanout > $fanout_bound} {
        close $report
        error "clock_tree: scan_en drives $worst_fanout pins from one net; it has no buffer tree"
    }
    with_output_to_variable skew {report_clock_skew -digits 1}
    puts $report $skew
    close $report
}
