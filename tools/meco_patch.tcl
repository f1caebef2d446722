# Patch mapping onto the spare cells with gatesyn

set patch $::env(MECO_PATCH)
set mapped $::env(MECO_MAPPED)
set spare_cells $::env(MECO_SPARE_CELLS)

set_thread_count $::env(MECO_THREADS)

# Read the cell functions, slow corner
foreach lib $::env(MECO_LIB_FILES) {
    read_liberty $lib
}

# Bar every cell but the spare kinds
set allowed {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell name] in $spare_cells} {
        lappend allowed $cell
    }
}
if {[llength $allowed] != [llength [lsort -unique $spare_cells]]} {
    error "meco_patch: the libraries lack some of the spare cells $spare_cells"
}
set_dont_use [get_lib_cells *]
unset_dont_use $allowed

# Keep ports apart and leave buffering to the layout
set_port_buffer -none
set_layout_estimate -no_port_buffers

# Read the patch and map it for least area
read_rtl -top $::env(MECO_MODULE) $patch
synthesize -goal area -effort high

# Report and write the mapped patch
report_cell_usage
write_netlist -flat $mapped
puts "meco_patch: wrote $mapped"
