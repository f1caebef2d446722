# ECO antenna repair

source [file join [file dirname [info script]] load.tcl]
eco_load $::env(RESULTS_DIR)/5_1_repair.odb

# Repair and route again until the rerouted nets meet the antenna rules,
# three rounds at most
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna.log]
    puts "antenna: round $round, $violations nets break the antenna rules"
    if {$violations == 0} {
        break
    }
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}
if {$violations > 0} {
    error "antenna: $violations nets still break the antenna rules"
}
puts "antenna: [eco_open_nets] nets left without wires"
write_db $::env(RESULTS_DIR)/5_2_antenna.odb
