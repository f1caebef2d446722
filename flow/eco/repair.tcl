# ECO timing repair

source [file join [file dirname [info script]] load.tcl]
eco_load $::env(RESULTS_DIR)/4_route.odb
set block [ord::get_db_block]

# Time the routed patch on extracted wires
set spef $::env(RESULTS_DIR)/5_1_repair.spef
eco_extract $spef
eco_report_slack "routed patch"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Read the cells that the patch added
set added [dict create]
set file [open $::env(RESULTS_DIR)/2_patch_cells.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set added [$block findInst $name] 1
}
close $file

# Hold every cell of the frozen design as it is, so that the repair sizes
# and buffers only the new logic and the nets it drives
set frozen {}
foreach inst [$block getInsts] {
    if {![dict exists $added $inst] && ![$inst isDoNotTouch] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend frozen $inst
        $inst setDoNotTouch 1
    }
}
puts "repair: [llength $frozen] cells of the frozen design held"

# Repair slew and load, then setup and hold, on the new logic
set before [eco_note]
global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -skip_cell_moves -verbose
foreach inst $frozen {
    $inst setDoNotTouch 0
}

# Legalize what the repair added or resized
set moved {}
set cells [lindex $before 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend moved $inst
    }
}
puts "repair: [llength $moved] cells added or changed"
set file [open $::env(RESULTS_DIR)/5_1_repair_cells.txt w]
foreach inst $moved {
    puts $file [$inst getName]
}
close $file
if {[llength $moved] > 0} {
    eco_legalize $moved
}

# Take the wires off the nets of those cells and route them again
set touched [eco_touched_nets $before]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "repair: rerouting [dict size $touched] nets"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_repair_drc.rpt -droute_end_iter 64 -verbose 1
puts "repair: [eco_open_nets] nets left without wires"

# Report the slack against the new wires
eco_extract $spef
eco_report_slack "repaired patch"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/5_1_repair.odb
