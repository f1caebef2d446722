# Layout netlist for the scan bench

set layout $::env(LAYOUT_FILE)
set netlist $::env(NETLIST_FILE)

# Read the database, or a DEF over the kit's LEFs
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_def $layout
}

# Leave out taps, fill and other cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "write_netlist: $netlist from $layout, [llength $physical] physical cell types left out"
