# Hand-off constraints of one mode

source [file join [file dirname [info script]] common.tcl]

set name $::env(VIEWS_NAME)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)

# Load every corner, so that the port budgets count from the register
# nearest the mean clock arrival at all of them
read_corner_libraries $::env(VIEWS_CORNERS)
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# Read the mode's constraints against the built clock tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Write them as plain commands, with the reference registers named
set sdc $out/${name}_$mode.sdc
write_sdc $sdc

# Keep one of each derate. Every corner loads its own copy of the SRAM
# library under the same name, and the writer repeats the SRAM derates for
# each copy.
set channel [open $sdc r]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept {}
set derates {}
foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
        if {$line in $derates} {
            continue
        }
        lappend derates $line
    }
    if {[regexp {^\s*(source|read_sdc|package|load)\s} $line]} {
        error "views: $sdc still reads a file: $line"
    }
    lappend kept $line
}
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
restamp $sdc "# $name constraints, $mode mode, written by flow/views/constraints.tcl from the routed database"
