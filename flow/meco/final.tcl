# Metal-only fix: final database and figures

source [file join [file dirname [info script]] .. eco load.tcl]
source [file join [file dirname [info script]] .. clock_tree.tcl]

# Read the routed layout with both corners' libraries
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_route.def
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Write the database, DEF and netlist; the netlist leaves out cells
# without logic
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# Extract, then report slack, clock tree and checks
eco_extract $::env(RESULTS_DIR)/6_final.spef
eco_report_slack final
report_tns
report_wns
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        > $::env(REPORTS_DIR)/6_hold_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        > $::env(REPORTS_DIR)/6_setup_$corner.rpt
}
report_clock_tree $::env(REPORTS_DIR)/6_clock_tree.txt final
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt
puts "final: [check_antennas] antenna violations, [eco_open_nets] nets without wires"
