# Timing model at one corner

source [file join [file dirname [info script]] common.tcl]

set name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)

read_corner_libraries [list $corner]
read_db $::env(VIEWS_DATABASE)
set cell [[ord::get_db_block] getName]

# Take the hand-off constraints without set_driving_cell. The model would
# count the clock port's driving cell into every arc, and the top adds its
# own driver again.
set channel [open $::env(VIEWS_SDC) r]
set lines [split [read -nonewline $channel] \n]
close $channel
set model_sdc $work/${name}_${corner}_model.sdc
set channel [open $model_sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" $line]} {
        puts $channel $line
    }
}
close $channel
read_sdc $model_sdc

# Read the parasitics after the constraints, so that the port loads count
read_spef $::env(VIEWS_SPEF)

set lib $out/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $cell $lib

# Give the cell the area of the block's outline. The writer sums the areas
# of the cells inside, which would understate the block in the top's area
# reports.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set channel [open $lib r]
set text [read $channel]
close $channel
if {[regsub -line {^(\s*)area : [0-9.]+;} $text "\\1area : $area;" text] != 1} {
    error "views: $lib has no single cell area to set"
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
restamp $lib "/* $name timing model, $corner corner, written by flow/views/timing_model.tcl from the routed database */"
