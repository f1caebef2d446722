# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Collect the flops
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend flops $inst
    }
}
puts "scan_swap: [llength $flops] flops to swap"

# Swap each flop for the scan flop of the same drive and flavor
set swapped {}
foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
        error "scan_swap: $name is a $master, which has no scan flop of the same drive and output; keep it out of synthesis"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan_swap: SDFHx${drive}_ASAP7_75t_$flavor is not loaded"
    }

    # Note the connections and the place
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set keep [$inst isDoNotTouch]
    set group [$inst getGroup]

    # Replace the instance under the same name
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${name}_qn"]
    }
    [$scan findITerm CLK] connect $clock_net
    [$scan findITerm D] connect $data_net
    [$scan findITerm QN] connect $output_net
    [$scan findITerm SE] connect $enable_net

    # Loop SI back to QN until the chains are stitched. A tie net would
    # reach every flop and pull them together in the first placement.
    [$scan findITerm SI] connect $output_net
    $scan setDoNotTouch $keep

    dict incr swapped "$master -> [$scan_master getName]"
}

# Report the swap
dict for {pair count} $swapped {
    puts [format "scan_swap: %6d %s" $count $pair]
}
