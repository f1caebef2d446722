# Synthesis with gatesyn

# Take paths and threads from the flow
set netlist_file $::env(SYNTH_NETLIST_FILES)
set reports $::env(REPORTS_DIR)
set stages $::env(SYNTH_STAGES_DIR)

set_thread_count $::env(NUM_CORES)

# Read libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Read layout views for the wire estimate
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Read the design
read_rtl -top $::env(DESIGN_NAME) -parameter H_RANGE=$::env(H_RANGE) {*}$::env(VERILOG_FILES)

# Keep registers for the equivalence check, stored in their own polarity,
# and the instantiated clock gates
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Keep the units apart so that every cell carries its unit's name
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

# Set the tie cells
lassign $::env(TIEHI_CELL_AND_PORT) tiehi_cell tiehi_pin
lassign $::env(TIELO_CELL_AND_PORT) tielo_cell tielo_pin
set_tie_cells -high [list $tiehi_cell $tiehi_pin] -low [list $tielo_cell $tielo_pin]

# Read the constraints and build
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)
puts "synth: building $::env(DESIGN_NAME) with H_RANGE=$::env(H_RANGE)"
file delete -force $stages
synthesize -stages $stages

# Write the netlist and the reports
write_netlist -flat -paths $netlist_file
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_self_check > $reports/synth_self_check.txt

# Write the reference for the equivalence check beside the stages
write_reference -findings $::env(SYNTH_REFERENCE).findings $::env(SYNTH_REFERENCE)
puts "synth: wrote $netlist_file"

# Count cells by kept unit and threshold voltage from the netlist. Made-up
# names carry the path of their kept unit, which gives the list of units.

# Read the instances
set instances {}
set netlist [open $netlist_file r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> ref name]} {
        lappend instances $ref $name
    }
}
close $netlist

# Find the kept units
set kept {}
foreach {ref name} $instances {
    if {[regexp {^(.+)\._\d+_$} $name -> path]} {
        dict set kept $path 1
    }
}
set kept [lsort -decreasing [dict keys $kept]]

# Sum cells and area by unit
set units [dict create]
set unit_area [dict create]
set flavors [dict create L 0 R 0 SL 0]
set cell_area [dict create]
set total_cells 0
set total_area 0.0
set macro_cells 0
set macro_area 0.0
foreach {ref name} $instances {
    if {![dict exists $cell_area $ref]} {
        dict set cell_area $ref [get_property [lindex [get_lib_cells */$ref] 0] area]
    }
    set area [dict get $cell_area $ref]
    set unit top
    foreach path $kept {
        if {[string first $path. $name] == 0} {
            set unit $path
            break
        }
    }
    dict incr units $unit
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> flavor]} {
        dict incr flavors $flavor
    } else {
        incr macro_cells
        set macro_area [expr {$macro_area + $area}]
    }
    incr total_cells
    set total_area [expr {$total_area + $area}]
}

# Write the unit report
set report [open $reports/synth_units.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-20s %8d %12.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-20s %8d %12.1f" total $total_cells $total_area]
puts $report [format "%-20s %8d %12.1f" "of which macros" $macro_cells $macro_area]
puts $report ""
puts $report [format "%-20s %8s %12s" flavor cells share]
dict for {flavor count} $flavors {
    puts $report [format "%-20s %8d %11.1f%%" ${flavor}VT $count [expr {100.0 * $count / $total_cells}]]
}
close $report
puts "synth: wrote $reports/synth_units.txt"
