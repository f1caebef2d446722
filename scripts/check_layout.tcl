# Floorplan and scan check

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "check_layout: MISS $text"
}

# Read a flow setting from the environment or from the flow's make files
proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    set files [list [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]]
    if {[info exists ::env(FLOW_HOME)]} {
        lappend files $::env(FLOW_HOME)/platforms/asap7/config.mk
    }
    foreach path $files {
        if {![file readable $path]} {
            continue
        }
        set channel [open $path]
        set text [read $channel]
        close $channel
        set value ""
        foreach line [split $text \n] {
            regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=(.*)" $line -> value
        }
        set value [string trim [regsub {#.*} $value ""]]
        if {$value ne "" && ![string match {*$(*} $value]} {
            return $value
        }
    }
    puts "check_layout: MISS the flow setting $name is not found"
    exit 1
}

# Load the layout unless a session already holds one
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(LAYOUT_FILE)]} {
        puts "check_layout: MISS set LAYOUT_FILE to a placed DEF or odb"
        exit 1
    }
    set layout $::env(LAYOUT_FILE)
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        set platform $::env(FLOW_HOME)/platforms/asap7/lef
        read_lef $platform/asap7_tech_1x_201209.lef
        foreach flavor {R L SL} {
            read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
        }
        read_lef $platform/fakeram_256x128.lef
        read_def $layout
    }
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Spare flops that a metal-only fix takes keep their spare names; its spare
# map (SPARE_MAP, the map's CSV file) gives them and the registers they
# implement, and they join the scan checks
source [file join [file dirname [info script]] .. flow spare_lib.tcl]
set taken_spares [dict create]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    if {![file readable $::env(SPARE_MAP)]} {
        puts "check_layout: MISS the spare map $::env(SPARE_MAP) cannot be read"
        exit 1
    }
    set channel [open $::env(SPARE_MAP)]
    set rows [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $rows 0] ne "gate,master,function,spare,cluster,x_um,y_um,offset_um,wire_um,connections"} {
        puts "check_layout: MISS the spare map $::env(SPARE_MAP) does not start with the map's header"
        exit 1
    }
    foreach row [lrange $rows 1 end] {
        set fields [split $row ,]
        if {[llength $fields] != 10} {
            puts "check_layout: MISS the spare map line '$row' does not have 10 fields"
            exit 1
        }
        lassign $fields gate master
        set spare [lindex $fields 3]
        if {[regexp {^(DFF|SDF)} $master]} {
            dict set taken_spares $spare $gate
        }
    }
}

# Sort the cells. The spare flops that no fix takes are tied off and stay
# out of the scan checks; the spare rule below covers them.
set macros {}
set cells {}
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        lappend macros $inst
    } elseif {$type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} && ![string match ENDCAP* $type]} {
        lappend cells $inst
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        set name [$inst getName]
        set clock [[$inst findITerm CLK] getNet]
        set tied [expr {$clock ne "NULL" && [regexp {^spare_c[0-9]+_tie$} [$clock getName]]}]
        if {[dict exists $taken_spares $name]} {
            lappend flops $inst
            puts "check_layout: spare flop $name implements [dict get $taken_spares $name] (spare map)"
            if {$tied} {
                miss "the spare map takes $name, but its clock pin is still tied off"
            }
        } elseif {[spare_is $name]} {
            incr spare_flops
            if {!$tied} {
                miss "spare flop $name is not tied off, and no spare map takes it"
            }
        } else {
            lappend flops $inst
        }
    }
}
dict for {name gate} $taken_spares {
    if {[$block findInst $name] eq "NULL"} {
        miss "the spare map takes $name for $gate, but the layout has no such cell"
    }
}
puts "check_layout: [llength $macros] macros, [llength $cells] cells, [llength $flops] flops and $spare_flops spare flops"

# Utilization
set used 0.0
foreach inst [concat $macros $cells] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "check_layout: utilization %.1f%%" $utilization]
if {abs($utilization - 53.0) > 3.0} {
    miss [format "utilization %.1f%% is not within 3 points of 53%%" $utilization]
}

# Macro orientation
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        miss "macro [$inst getName] is [$inst getOrient], not R0 or MY"
    }
}

# Keep-outs around macros
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $micron)}]
if {$halo_x <= 0 || $halo_y <= 0} {
    miss "the macro keep-out is [setting MACRO_ROWS_HALO_X] by [setting MACRO_ROWS_HALO_Y] um"
}

proc outlines {objects} {
    lmap object $objects {
        set box [$object getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
proc count_inside {shapes x0 y0 x1 y1} {
    set inside 0
    foreach shape $shapes {
        lassign $shape left bottom right top
        incr inside [expr {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top}]
    }
    return $inside
}

set cell_outlines [outlines $cells]
set row_outlines [outlines [$block getRows]]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    set cells_inside [count_inside $cell_outlines $x0 $y0 $x1 $y1]
    set rows_inside [count_inside $row_outlines $x0 $y0 $x1 $y1]
    if {$cells_inside || $rows_inside} {
        miss "$cells_inside cells and $rows_inside rows inside the keep-out of [$inst getName]"
    }
}

# Pin plan: edge, layer, stretch, bit order, pitch and span of each group
source [file join [file dirname [info script]] .. flow pin_plan.tcl]
set stretches [pin_plan_stretches $block]
set grouped {}
foreach {group edge layer_name stretch direction span names} $::pin_groups {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set least_step [expr {$::pin_track_step * [$layer getPitch]}]
    lassign [dict get $stretches $stretch] low high
    set positions {}
    set astray {}
    foreach member [pin_plan_members $block $names] {
        if {$member eq "-"} {
            continue
        }
        lappend grouped $member
        set bterm [$block findBTerm $member]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            miss "pin $member has [llength $boxes] shapes, not one"
            continue
        }
        set box [lindex $boxes 0]
        switch $edge {
            west {set found [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
            east {set found [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
            north {set found [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
        }
        if {!$found || [$box getTechLayer] ne $layer || $along < $low || $along > $high} {
            lappend astray $member
        }
        lappend positions [list $member $along]
    }
    if {[llength $astray]} {
        miss [format "%d pins of %s lie off %s on the %s edge between %.2f and %.2f um (%s)" [llength $astray] \
            $group $layer_name $edge [expr {double($low) / $micron}] [expr {double($high) / $micron}] \
            [join [lrange $astray 0 3] " "]]
    }

    # Order and pitch along the stated direction
    set disorder {}
    set crowded {}
    foreach previous [lrange $positions 0 end-1] next [lrange $positions 1 end] {
        set gap [expr {[lindex $next 1] - [lindex $previous 1]}]
        if {$gap <= 0} {
            lappend disorder "[lindex $previous 0] before [lindex $next 0]"
        } elseif {$gap < $least_step} {
            lappend crowded "[lindex $previous 0] [lindex $next 0]"
        }
    }
    if {[llength $disorder]} {
        miss [format "%d pins of %s are out of order %s (%s)" [llength $disorder] $group \
            [expr {$direction eq "north" ? "from south to north" : "from west to east"}] \
            [join [lrange $disorder 0 2] ", "]]
    }
    if {[llength $crowded]} {
        miss [format "%d pins of %s lie closer than %.3f um (%s)" [llength $crowded] $group \
            [expr {double($least_step) / $micron}] [join [lrange $crowded 0 2] ", "]]
    }

    # Span of the group
    set along [lmap position $positions {lindex $position 1}]
    set extent [expr {double([tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along]) / $micron}]
    if {$extent > $span} {
        miss [format "%s spans %.2f um, more than its %.2f um" $group $extent $span]
    }
    puts [format "check_layout: %s, %d pins on %s, %s edge, span %.2f um of %.2f" $group [llength $positions] \
        $layer_name $edge $extent $span]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        miss "pin [$bterm getName] is in no group of the pin plan"
    }
}

# Port flops within 40 um of their pins, as x plus y from the flop's centre
source [file join [file dirname [info script]] .. flow port_trace.tcl]
set port_flop_limit 40.0
foreach {pattern edge} $::port_flop_groups {
    set count 0
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach inst [port_flops $bterm] {
            incr count
            set distance [port_flop_distance $inst $bterm $micron]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $port_flop_limit} {
                miss [format "port flop %s lies %.1f um from the pin of %s" [$inst getName] $distance [$bterm getName]]
            }
        }
    }
    if {$count == 0} {
        miss "no port flop found behind the $pattern ports"
    }
    puts [format "check_layout: %d port flops behind %s, farthest %.1f um from its pin" $count $pattern $farthest]
}

# Routing layers
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
    miss "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {!$power && $layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                miss "net [$net getName] has a special wire on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$power || $wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            miss "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# Trace a net back through buffers and inverters to a port or a cell pin
proc source_of {net} {
    set start $net
    if {[info exists ::source($start)]} {
        return $::source($start)
    }
    set found {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$found ne {} || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            set found [list pin $inst [[$driver getMTerm] getName]]
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    set ::source($start) $found
    return $found
}

# Follow a clock port through buffers and clock gates to its flops
proc clock_flops {block port} {
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                set inputs 0
                set output NULL
                foreach other [$inst getITerms] {
                    incr inputs [$other isInputSignal]
                    if {[$other isOutputSignal]} {
                        set output [$other getNet]
                    }
                }
                if {$inputs == 1} {
                    lappend nets $output
                }
            }
        }
    }
    return $flops
}

# Scan flops, their clocks and enables
foreach port {clk ctl_clk} {
    foreach inst [clock_flops $block $port] {
        set domain_of($inst) $port
    }
}
set next {}
foreach inst $flops {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        miss "flop $name is not a scan flop"
        continue
    }
    if {![info exists domain_of($inst)]} {
        set domain_of($inst) "no clock port"
    }
    if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
        miss "SE of $name does not come from scan_en"
    }
    lassign [source_of [[$inst findITerm SI] getNet]] kind from pin
    if {$kind eq "port"} {
        set key $from
    } elseif {$kind eq "pin" && $pin eq "QN" && [string match SDFH* [[$from getMaster] getName]]} {
        set key $from
    } else {
        miss "SI of $name comes from neither scan_in nor a scan flop"
        continue
    }
    if {[dict exists $next $key]} {
        miss "two scan flops follow [expr {$kind eq "port" ? $key : [$key getName]}]"
    }
    dict set next $key $inst
}

# Follow each chain from scan_in to scan_out
set lengths {}
set seen 0
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain < 15 ? "clk" : "ctl_clk"}]
    set key "scan_in\[$chain\]"
    set length 0
    set last ""
    while {[dict exists $next $key] && $length <= [llength $flops]} {
        set key [dict get $next $key]
        set last $key
        incr length
        if {$domain_of($key) ne $domain} {
            miss "chain $chain holds [$key getName] on $domain_of($key)"
        }
    }
    lappend lengths $length
    incr seen $length
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    lassign [source_of [expr {$out_port eq "NULL" ? "NULL" : [$out_port getNet]}]] kind from pin
    if {$length == 0 || $kind ne "pin" || $from ne $last || $pin ne "QN"} {
        miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    if {$kind eq "pin" && [regexp {(^|[./])stage1(\$|_reg|\\?\[|$)} [$from getName]]} {
        miss "chain $chain ends on the synchronizer stage [$from getName]"
    }
}
puts "check_layout: chain lengths $lengths"
if {$seen != [llength $flops]} {
    miss "[expr {[llength $flops] - $seen}] flops are on no chain"
}
set core_lengths [lrange $lengths 0 14]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    miss "chains 0 to 14 are not balanced"
}

# Spare cells: a spare of each kind within the reach of every standard cell
# that is neither a spare nor fill, as x plus y between centres, and the
# spares' area within its bounds. The reach ($::spare_reach um) and the
# bounds ($::spare_area_least and $::spare_area_most percent of the
# standard-cell area) are set in flow/spare_lib.tcl, which flow/spares.tcl
# places the clusters by.
set spare_clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster]} {
        dict set spare_clusters $cluster 1
    }
}
lassign [spare_areas $block] spare_count spare_area cell_area
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "check_layout: spares: %d clusters, %d cells, %.1f um2, %.2f%% of the %.1f um2 of standard cells (%.0f%% to %.0f%%)" \
          [dict size $spare_clusters] $spare_count $spare_area $spare_share $cell_area $::spare_area_least $::spare_area_most]
if {$spare_share < $::spare_area_least || $spare_share > $::spare_area_most} {
    miss [format "the spares take %.2f%% of the standard-cell area, outside %.0f%% to %.0f%%" \
              $spare_share $::spare_area_least $::spare_area_most]
}
dict for {kind figures} [spare_coverage $block] {
    lassign $figures worst cell beyond count
    if {$count == 0} {
        miss "no spare $kind in the layout"
        continue
    }
    puts [format "check_layout: spares: %-6s %4d cells, worst distance %.1f um (%s)" $kind $count $worst $cell]
    if {$beyond > 0} {
        miss [format "%d cells lie farther than %.0f um from a spare %s, the worst %.1f um (%s)" \
                  $beyond $::spare_reach $kind $worst $cell]
    }
}

# Verdict
if {[llength $misses]} {
    puts "check_layout: FAIL with [llength $misses] misses"
    exit 1
}
puts "check_layout: PASS"
