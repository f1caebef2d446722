# Metal-only fix: connections

source [file join [file dirname [info script]] .. eco load.tcl]
eco_load $::env(MECO_START_ODB)
set block [ord::get_db_block]
set before [eco_note]

# Rewire the spares as the map gives
source $::env(MECO_EDIT_TCL)

# Check that every cell stands where it stood, as the same master; only
# the spare flop that the fix takes may have a new name
proc cell_places {cells} {
    lsort [lmap {name place} $cells {set place}]
}
lassign $before cells nets
set after [dict create]
foreach inst [$block getInsts] {
    dict set after [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {[cell_places $cells] ne [cell_places $after]} {
    error "edit: the cells or their places differ from the start; the fix may only rewire"
}
set renamed {}
dict for {name place} $after {
    if {![dict exists $cells $name]} {
        lappend renamed $name
    }
}
puts "edit: [dict size $after] cells in place, renamed: $renamed"

# Strip the wires of every net whose pins changed
set touched [eco_touched_nets $before]
set names [lsort [dict keys $touched]]
set out [open $::env(RESULTS_DIR)/2_edit_nets.txt w]
foreach name $names {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $out $name
}
close $out
puts "edit: [llength $names] nets to route again"

write_db $::env(RESULTS_DIR)/2_edit.odb
write_def $::env(RESULTS_DIR)/2_edit.def
