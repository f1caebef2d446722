# Supply checks

set block [ord::get_db_block]

# Connect supply pins of cells added since the grid was built
global_connect

# Find supply pins without a net
set open_pins {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    puts "supply: ERROR: [llength $open_pins] supply pins have no net, such as [lrange $open_pins 0 4]"
    error "supply: unconnected supply pins"
}

# Check that each supply net is one piece and reaches its pins
set stage_args {}
if {$unplaced > 0} {
    set stage_args -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$stage_args} message]} {
        puts "supply: ERROR: $net fails check_power_grid: $message"
        error "supply: $net is not connected"
    }
    puts "supply: $net passes check_power_grid"
}
