# Setup repair after placement

# Repair setup at every corner; the slow one binds. Hold waits for the clock
# tree, so no hold margin is given here.
repair_timing -setup -repair_tns 100 -verbose

# Report the slack of the placed design
foreach corner {slow fast} {
    puts "place: $corner corner, worst setup slack [format %.1f [worst_slack -max -corner $corner]] ps"
}
report_tns
report_wns

# Count the threshold voltage flavors, as SLVT is limited to a quarter of the cells
set flavors [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr flavors $flavor
        incr cells
    }
}
dict for {flavor count} $flavors {
    puts "place: ${flavor}VT cells $count ([format %.1f [expr {100.0 * $count / $cells}]]%)"
}

# Connect the supplies of the repair cells; the grid check follows
# legalization
global_connect
