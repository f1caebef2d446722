# ECO routing

source [file join [file dirname [info script]] load.tcl]
eco_load $::env(RESULTS_DIR)/3_place.odb

# Route the nets that the patch left without wires, globally, then in
# detail around the wires that stay
puts "route: [eco_open_nets] nets to route"
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/4_route_drc.rpt -droute_end_iter 64 -verbose 1

puts "route: [eco_open_nets] nets left without wires"
write_db $::env(RESULTS_DIR)/4_route.odb
