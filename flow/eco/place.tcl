# ECO placement

source [file join [file dirname [info script]] load.tcl]
eco_load $::env(RESULTS_DIR)/2_patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the cells that the patch added
set added [dict create]
set file [open $::env(RESULTS_DIR)/2_patch_cells.txt]
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place: the patch added $name, which the database lacks"
    }
    dict set added $inst [$inst getLocation]
}
close $file
puts "place: [dict size $added] new cells"

# Legalize the new cells beside their first places
eco_legalize [dict keys $added]

# Report how far each new cell moved from its first place
set moves {}
dict for {inst location} $added {
    lassign $location x y
    lassign [$inst getLocation] legal_x legal_y
    lappend moves [expr {double(abs($legal_x - $x) + abs($legal_y - $y)) / $dbu}]
}
puts [format "place: new cells moved %.1f um on average, %.1f um at most" \
    [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]

global_connect
write_db $::env(RESULTS_DIR)/3_place.odb
