# ECO fill

source [file join [file dirname [info script]] load.tcl]
eco_load $::env(RESULTS_DIR)/5_2_antenna.odb

# Fill the gaps that the patch opened, under names of their own
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_3_fill.odb
