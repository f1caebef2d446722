# ECO final database and figures

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. clock_tree.tcl]
eco_load $::env(RESULTS_DIR)/5_3_fill.odb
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
report_clock_tree $::env(REPORTS_DIR)/6_clock_tree.txt final
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt
puts "final: [check_antennas] antenna violations, [eco_open_nets] nets without wires"
