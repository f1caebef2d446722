# Load check of a rerouted layout

proc fail {text} {
    puts "meco_check_def: ERROR $text"
    exit 1
}

foreach name {TECH_LEF LEF_FILES MECO_CHECK_DEF MECO_CHECK_TAG MECO_NETS MECO_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}
set reports $::env(MECO_REPORTS)
file mkdir $reports
set tag $::env(MECO_CHECK_TAG)

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(MECO_CHECK_DEF)
set block [ord::get_db_block]
puts "meco_check_def: read [llength [$block getInsts]] instances and [llength [$block getNets]] nets in [elapsed]"

# Find the listed nets
set channel [open $::env(MECO_NETS)]
set nets {}
foreach line [split [read $channel] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name is not in $::env(MECO_CHECK_DEF)"
    }
    lappend nets $net
}
close $channel

set problems 0

# Take only the design rule report of the layout before the reroute, whose
# listed nets have no wires yet
set baseline_run [expr {[info exists ::env(MECO_BASELINE)] && $::env(MECO_BASELINE) eq "1"}]
if {!$baseline_run} {
    # Check that every net of two or more pins has wires
    if {![design_is_routed -verbose]} {
        puts "meco_check_def: some nets have no wires"
        incr problems
    }
    foreach net $nets {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            puts "meco_check_def: listed net [$net getName] is special or has no wires"
            incr problems
        }
    }
    puts "meco_check_def: wires checked after [elapsed]"

    # Check the antenna ratios, of the whole layout and of each listed net
    set antenna_nets [check_antennas -report_file $reports/${tag}_antennas.rpt]
    puts "meco_check_def: $antenna_nets nets break an antenna rule in the whole layout"
    foreach net $nets {
        set count [check_antennas -net [$net getName]]
        if {$count > 0} {
            puts "meco_check_def: listed net [$net getName] breaks an antenna rule"
            incr problems
        }
    }
    puts "meco_check_def: antennas checked after [elapsed]"
}

# Check the design rules around the listed nets, in boxes that cover the
# cells of each net with 2 um to spare, merged where they overlap
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend boxes [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
        [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
}
set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
        set placed 0
        for {set i 0} {$i < [llength $result]} {incr i} {
            lassign [lindex $result $i] x0 y0 x1 y1
            lassign $box a0 b0 a1 b1
            if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} {
                lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                    [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
                set placed 1
                set merged 1
                break
            }
        }
        if {!$placed} {
            lappend result $box
        }
    }
    set boxes $result
}

proc read_violations {path} {
    set channel [open $path]
    set entries {}
    set entry {}
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line] && $entry ne ""} {
            lappend entries [string trim $entry]
            set entry {}
        }
        append entry [string trim $line] " "
    }
    if {$entry ne ""} {
        lappend entries [string trim $entry]
    }
    close $channel
    return $entries
}

set drc_report $reports/${tag}_drc.rpt
set violations {}
set index 0
foreach box $boxes {
    set box_report $reports/${tag}_drc_[incr index].rpt
    file delete -force $box_report
    drt::check_drc -box $box -output_file $box_report
    if {![file exists $box_report]} {
        fail "the design rule check wrote no report for box $box"
    }
    set violations [concat $violations [read_violations $box_report]]
}
set channel [open $drc_report w]
puts $channel [join [lsort -unique $violations] \n]
close $channel
set violations [lsort -unique $violations]
puts "meco_check_def: [llength $violations] violations in [llength $boxes] boxes around the listed nets,\
    listed in $drc_report, after [elapsed]"

# Compare them with the layout before the reroute
if {[info exists ::env(MECO_DRC_BASELINE)] && $::env(MECO_DRC_BASELINE) ne ""} {
    if {![file exists $::env(MECO_DRC_BASELINE)]} {
        fail "no baseline report $::env(MECO_DRC_BASELINE)"
    }
    set baseline [read_violations $::env(MECO_DRC_BASELINE)]
    set added 0
    foreach violation $violations {
        if {[lsearch -exact $baseline $violation] < 0} {
            puts "meco_check_def: new violation: $violation"
            incr added
        }
    }
    puts "meco_check_def: $added violations that $::env(MECO_DRC_BASELINE) does not have"
    if {$added > 0} {
        incr problems
    }
}

if {$problems > 0} {
    fail "$problems problems in $::env(MECO_CHECK_DEF)"
}
puts "meco_check_def: PASS $::env(MECO_CHECK_DEF)"
