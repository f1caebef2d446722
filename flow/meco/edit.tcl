# Metal-only fix: connections

source [file join [file dirname [info script]] .. eco load.tcl]
eco_load $::env(MECO_START_ODB)
set block [ord::get_db_block]
set before [eco_note]

# Rewire the spares as the map gives
source $::env(MECO_EDIT_TCL)

# Check that every cell stands where it stood, under the same name and as
# the same master: the spare flops that the fix takes keep their names
proc cell_table {cells} {
    lsort -index 0 -stride 2 $cells
}
lassign $before cells nets
set after [dict create]
foreach inst [$block getInsts] {
    dict set after [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {[cell_table $cells] ne [cell_table $after]} {
    error "edit: the cells or their places differ from the start; the fix may only rewire"
}
puts "edit: [dict size $after] cells in place under their names"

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
