# Design targets outside sign-off

# Starting utilization, in percent (requirements, Targets; plan, Floorplan)
set start_utilization 53.0

# Floorplan utilization window, the start plus or minus 3 points
set floorplan_utilization_low 50.0
set floorplan_utilization_high 56.0

# SLVT share of the standard cells, in percent (requirements, Targets)
set slvt_share_limit 25.0

# Largest distance of a port flop from its pin, in um, along x plus y. The
# input flops and s_axis_tready stand at the west edge, the output flops at the
# east edge and the register port under its north pins (plan, Floorplan),
# since the pixel interface leaves about 300 ps inside the block (requirements,
# Known risks).
set port_flop_distance 40.0

# Port groups: pattern, edge
set port_groups {
    s_axis_* west
    m_axis_* east
    reg_*    north
}

# Clocks
set clock_ports {clk ctl_clk}

# Analysis corners with their Liberty tags
set corners {slow SS fast FF}

set rows {}
set misses 0

proc row {target limit measured result} {
    lappend ::rows [list $target $limit $measured $result]
    if {$result eq "FAIL"} {
        incr ::misses
    }
    puts "check_targets: $target: $measured ($result)"
}

proc stop {text} {
    puts "check_targets: FAIL $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "set $name"
    }
    return $default
}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7
set layout [setting LAYOUT_FILE]
set floorplan [setting FLOORPLAN_FILE]
set sdc [setting SDC_FILE [file normalize [file join [file dirname [info script]] .. flow pdaf_func.sdc]]]
set post_cts [setting POST_CTS 0]
foreach path [list $layout $floorplan $sdc] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}

# Quiet the kit Liberty's known warnings about missing arcs and output timing groups
suppress_message STA 1111
suppress_message STA 1212

# Read Liberty at both corners
set lib_dir $platform/lib/NLDM
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach flavor {LVT RVT SLVT} {
        foreach name [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                          OA_${flavor}_${tag}_nldm_211120.lib.gz SEQ_${flavor}_${tag}_nldm_220123.lib \
                          SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# Read the layout
set lef_dir $platform/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                   $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $lef_dir/fakeram_256x128.lef]
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach path $lef_files {
        read_lef $path
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no design in $layout"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts "check_targets: layout $layout"

# Sort instances into macros, standard cells and physical cells
proc is_physical {master} {
    set type [$master getType]
    expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]}
}

proc cell_areas {block} {
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![is_physical $master]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    return [dict create macro_area $macro_area cell_area $cell_area cells $cells slvt $slvt core_area $core_area \
                utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]
}

# Utilization of the floorplan, read into a database of its own
set floorplan_db [odb::dbDatabase_create]
foreach path $lef_files {
    odb::read_lef $floorplan_db $path
}
set floorplan_chip [odb::read_def [$floorplan_db getTech] $floorplan]
if {$floorplan_chip eq "NULL"} {
    stop "cannot read the floorplan $floorplan"
}
set start [cell_areas [$floorplan_chip getBlock]]
set now [cell_areas $block]
if {[dict get $start core_area] != [dict get $now core_area]} {
    stop "the core of $floorplan differs from that of $layout"
}
set start_percent [dict get $start utilization]
set result [expr {$start_percent >= $floorplan_utilization_low && $start_percent <= $floorplan_utilization_high ? "pass" : "FAIL"}]
row "Floorplan utilization" "$floorplan_utilization_low to $floorplan_utilization_high% (start $start_utilization%)" \
    [format "%.1f%%" $start_percent] $result

# Growth of the standard cells since the floorplan
set growth [expr {100.0 * ([dict get $now cell_area] / [dict get $start cell_area] - 1.0)}]
row "Utilization of this layout" "reported" \
    [format "%.1f%%, %+.1f points, cell area %+.1f%%" [dict get $now utilization] \
         [expr {[dict get $now utilization] - $start_percent}] $growth] "report"

# SLVT share of the standard cells
set share [expr {100.0 * [dict get $now slvt] / [dict get $now cells]}]
row "SLVT share" "at most $slvt_share_limit%" \
    [format "%.1f%% (%d of %d cells)" $share [dict get $now slvt] [dict get $now cells]] \
    [expr {$share <= $slvt_share_limit ? "pass" : "FAIL"}]

# Cells with one input and one output: buffers and inverters
proc one_input_cell {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}


proc cell_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

# Distance of each port flop from its own pin
source [file join [file dirname [info script]] .. flow port_trace.tcl]
foreach {pattern edge} $port_groups {
    set flops 0
    set ports 0
    set untraced {}
    set farthest 0.0
    set beyond 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr ports
        set found [port_flops $bterm]
        if {[llength $found] == 0} {
            lappend untraced [$bterm getName]
        }
        foreach inst $found {
            incr flops
            set distance [port_flop_distance $inst $bterm $micron]
            if {$distance > $port_flop_distance} {
                incr beyond
                if {$beyond <= 10} {
                    puts [format "check_targets: flop %s lies %.1f um from the pin of %s" [$inst getName] $distance [$bterm getName]]
                }
            }
            set farthest [expr {max($farthest, $distance)}]
        }
    }
    if {[llength $untraced]} {
        puts "check_targets: $pattern ports that reach logic before any flop: [join $untraced { }]"
    }
    if {$flops == 0} {
        row "$pattern flops at their pins ($edge)" "within $port_flop_distance um" "no flop found from $ports ports" "FAIL"
        continue
    }
    set result [expr {$farthest <= $port_flop_distance ? "pass" : "FAIL"}]
    row "$pattern flops at their pins ($edge)" "within $port_flop_distance um" \
        [format "%d flops, farthest %.1f um, %d beyond" $flops $farthest $beyond] $result
}

# A clock's tree is built when its port drives only buffers or inverters
proc tree_built {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "the design has no clock port $port"
    }
    set loads 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {![one_input_cell [$iterm getInst]]} {
            return 0
        }
    }
    expr {$loads > 0}
}

set built {}
foreach port $clock_ports {
    dict set built $port [tree_built $block $port]
    puts "check_targets: clock tree of $port [expr {[dict get $built $port] ? "built" : "not built"}]"
}

# Record the clock-path slew limits as the constraints set them. The timer
# offers no query for a clock's slew limit, so the command is wrapped while the
# constraints are read.
set clock_slew_limits {}
rename ::set_max_transition ::check_targets_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex $args end-1]
        foreach clock [lindex $args end] {
            set name [get_name $clock]
            if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
                dict set ::clock_slew_limits $name $value
            }
        }
    }
    uplevel 1 [list ::check_targets_set_max_transition {*}$args]
}

# Constrain, with propagated clocks where the tree stands
set ::clock_tree_built [expr {[lsort -unique [dict values $built]] eq "1"}]
read_sdc $sdc
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc_text] && [dict size $clock_slew_limits] == 0} {
    stop "$sdc limits the clock-path slew, but no limit was read from it"
}
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform
}
source [file join [file dirname [info script]] .. flow parasitics.tcl]
estimate_parasitics -placement
foreach port $clock_ports {
    if {[dict get $built $port]} {
        set_propagated_clock [get_clocks $port]
    }
}

# Propagate arrivals before reading them at single vertices
worst_slack -max

# Late arrival of a rise at a vertex, per clock and corner, in ps. With
# inverted, a rise that a falling clock edge causes counts too.
proc clock_arrivals {vertex {inverted 0}} {
    set found {}
    set edges [expr {$inverted ? {[v^]} : {\^}}]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ (\\S+) \\S+ (\\S+) $edges \\(clock" [$path tag] -> corner clock]} {
            dict set found $clock $corner [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $found
}

# Insertion delay, skew and the line SRAM lead need the extracted wires
row "Clock insertion delay, skew and line SRAM lead" "reported" "measured by make check-clocks on the extracted layout" "report"

# Slew at every clock network pin in each corner, against the constraint
if {[dict size $clock_slew_limits] == 0} {
    row "Clock slew" "none in the constraints" "not checked" "report"
} elseif {[lsort -unique [dict values $built]] ne "1"} {
    row "Clock slew" "limits [join [lmap {clock value} $clock_slew_limits {list $clock $value}] {, }] ps" \
        "not built" [expr {$post_cts ? "FAIL" : "report"}]
} else {
    set worst {}
    set over 0
    set pins 0
    set unknown 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        incr pins
        foreach vertex [$pin vertices] {
            set clocks [dict keys [clock_arrivals $vertex 1]]
            if {[llength $clocks] == 0} {
                incr unknown
                puts "check_targets: no clock arrives at [get_full_name $pin]"
                continue
            }
            set limit ""
            foreach clock $clocks {
                if {[dict exists $clock_slew_limits $clock]} {
                    set value [dict get $clock_slew_limits $clock]
                    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
                }
            }
            if {$limit eq ""} {
                continue
            }
            foreach corner [dict keys $corners] {
                set slew 0.0
                foreach edge {rise fall} {
                    set value [$vertex slew_scenes_string $edge [list $corner] max 0 3]
                    if {![string is double -strict $value]} {
                        stop "no $edge slew at [get_full_name $pin] in the $corner corner"
                    }
                    set slew [expr {max($slew, $value)}]
                }
                if {![dict exists $worst $corner] || $slew > [dict get $worst $corner]} {
                    dict set worst $corner $slew
                }
                if {$slew > $limit} {
                    incr over
                    if {$over <= 10} {
                        puts [format "check_targets: clock slew %.1f ps over %s ps at %s, %s" $slew $limit [get_full_name $pin] $corner]
                    }
                }
            }
        }
    }
    if {$unknown || [dict size $worst] != [dict size $corners]} {
        row "Clock slew" "from the constraints" "$unknown clock pins without a clock, or a corner unmeasured" "FAIL"
    } else {
        set parts [lmap corner [dict keys $corners] {format "%s worst %.1f ps" $corner [dict get $worst $corner]}]
        row "Clock slew" "limits [join [lmap {clock value} $clock_slew_limits {list $clock $value}] {, }] ps" \
            "[join $parts {; }], $over pin and corner readings over, $pins pins" [expr {$over ? "FAIL" : "pass"}]
    }
}

# Table
set widths {0 0 0 0}
set header {Target Limit Measured Result}
foreach line [concat [list $header] $rows] {
    set index 0
    foreach field $line {
        lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
        incr index
    }
}
set rule [join [lmap width $widths {string repeat - $width}] "  "]
puts ""
foreach line [concat [list $header] [list {}] $rows] {
    if {$line eq {}} {
        puts $rule
        continue
    }
    puts [join [lmap field $line width $widths {format "%-*s" $width $field}] "  "]
}
puts ""

# Verdict
if {$misses} {
    puts "check_targets: FAIL with $misses misses"
    exit 1
}
puts "check_targets: PASS"
