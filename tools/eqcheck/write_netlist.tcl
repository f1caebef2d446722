# Layout netlist for the equivalence check

read_db $::env(ODB_FILE)

# Leave out taps, fill and other cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: [llength $physical] physical cell types left out of $::env(NETLIST_FILE)"
