# Routed design figures

source [file join [file dirname [info script]] clock_tree.tcl]

# Report the slack at both corners
foreach corner {slow fast} {
    puts [format "final: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns
report_wns

# Count the threshold voltage flavors
set flavors [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        continue
    }
    dict incr flavors $flavor
    incr cells
}
dict for {flavor count} $flavors {
    puts "final: ${flavor}VT cells $count ([format %.1f [expr {100.0 * $count / $cells}]]%)"
}

report_clock_tree $::env(REPORTS_DIR)/6_clock_tree.txt final
