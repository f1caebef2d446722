# Hand-off view check

# Port slacks of the timing model must lie this close to those of the routed
# netlist, in ps. The layout tool's timer writes the model and OpenSTA, the
# timer of sign-off, reads both sides here. The two timers differ a little in
# early cell delays: the largest gap seen was 8.7 ps, on the hold check of
# m_axis_tready at the slow corner in both modes, and every other port agreed
# within 1 ps.
set tolerance 10.0

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "set $name"
    }
    return $::env($name)
}

proc stop {text} {
    puts "check_views: FAIL $text"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Hand-off constraints as both sides read them. The driving cells go, as
# they went for the model. The reference registers go too, since the model
# has no inner pins, so port delays count from the clock ports on both sides.
proc read_port_constraints {path work} {
    set text [string map [list "\\\n" " "] [read_text $path]]
    set kept {}
    foreach line [split $text \n] {
        if {[string match "set_driving_cell *" $line]} {
            continue
        }
        regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line "" line
        lappend kept $line
    }
    set copy $work/[file rootname [file tail $path]]_ports.sdc
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $copy

    # Return the ports under set_max_delay, which ignores clock latency
    # there, while the model folds the latency into its checks
    set bounded {}
    foreach line $kept {
        if {[string match "set_max_delay *" $line]} {
            foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
                lappend bounded {*}$names
            }
        }
    }
    return $bounded
}

# Setup and hold slack of every port bit, in ps, or "none" where no path
# is timed or the port is not connected
proc port_slacks {{names *}} {
    set slacks {}
    foreach port [get_ports $names] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 0} {
            dict set slacks [get_full_name $port] {none none}
            continue
        }
        set values {}
        foreach side {slack_max slack_min} {
            set value [get_property $port $side]
            if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
                set value none
            }
            lappend values $value
        }
        dict set slacks [get_full_name $port] $values
    }
    return $slacks
}

# Values that the constraints hold ports at
proc port_cases {path} {
    set cases {}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]*)\}?\]} $line -> value names]} {
            foreach port $names {
                dict set cases $port $value
            }
        }
    }
    return $cases
}

# Pins that a net reaches through buffers and inverters, each with the level
# that the net's level gives it
proc reached_pins {net level} {
    set reached {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            set next [expr {[get_property $master is_inverter] ? 1 - $level : $level}]
            set output [get_pins -of_objects $cell -filter "direction==output"]
            lappend reached {*}[reached_pins [get_nets -of_objects $output] $next]
        } else {
            lappend reached [list $pin $level]
        }
    }
    return $reached
}

# Slacks of the lifted ports with the case analysis on the given ports or
# pins taken off. The setup paths between the clocks go as well. Each clock
# budgets such a port for its own registers, and a pair across the clocks
# would come under the crossing bound, which ignores the clock latency that
# the model folds into its checks.
proc lifted_slacks {ports held} {
    unset_case_analysis $held
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {[get_name $launch] ne [get_name $capture]} {
                set_false_path -setup -from $launch -to $capture
            }
        }
    }
    return [port_slacks $ports]
}

set name [setting VIEWS_NAME]
set mode [setting VIEWS_MODE]
set corner [setting VIEWS_CORNER]
set work [setting VIEWS_CHECK_WORK]
set where "$name $mode $corner"
set table $work/${name}_${mode}_${corner}_netlist.txt
file mkdir $work

# Ports that the mode holds by case analysis, and that the model still times
set lifted [expr {[info exists ::env(VIEWS_LIFT)] ? $::env(VIEWS_LIFT) : {}}]
set cases [port_cases [setting VIEWS_SDC]]
foreach port $lifted {
    if {![dict exists $cases $port] || [dict get $cases $port] ni {0 1}} {
        stop "$where: [setting VIEWS_SDC] does not hold $port at 0 or 1"
    }
}

# Netlist side: time the routed netlist with its parasitics
if {[setting VIEWS_CHECK_SIDE] eq "netlist"} {
    puts "check_views: $where: timing the routed netlist"
    foreach library [setting VIEWS_LIBRARIES] {
        read_liberty $library
    }
    set netlist [setting VIEWS_NETLIST]
    if {![regexp -line {^\s*module\s+(\S+)\s*\(} [read_text $netlist] -> top]} {
        stop "no module in $netlist"
    }
    read_verilog $netlist
    link_design $top

    # Find every object that the hand-off constraints name
    set missing 0
    set found 0
    foreach sdc [setting VIEWS_SDCS] {
        foreach {match kind object} [regexp -all -inline {\[get_(pins|ports|lib_cells) \{([^\}]*)\}\]} [read_text $sdc]] {
            if {[llength [get_$kind -quiet $object]] == 0} {
                puts "check_views: $where: [file tail $sdc] names $kind $object, which the netlist lacks"
                incr missing
            } else {
                incr found
            }
        }
    }
    if {$missing > 0} {
        stop "$where: $missing names of the constraints not found"
    }
    puts "check_views: $where: $found names in the constraints found in the netlist"

    read_port_constraints [setting VIEWS_SDC] $work
    read_spef [setting VIEWS_SPEF]

    # Hold the pins that each lifted port reaches instead of the port, and
    # leave the clock gates' pins free. OpenSTA passes only the falling clock
    # edge through the kit's clock gate when its enable is held at 1, because
    # the gate's one conditional clock arc is a falling one, so the registers
    # behind it would lose their clock.
    set held {}
    foreach port $lifted {
        unset_case_analysis [get_ports $port]
        set levels {0 {} 1 {}}
        set gates 0
        foreach reached [reached_pins [get_nets $port] [dict get $cases $port]] {
            lassign $reached pin level
            if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
                incr gates
            } else {
                dict lappend levels $level $pin
            }
        }
        set pins [concat [dict get $levels 0] [dict get $levels 1]]
        if {[llength $pins] == 0} {
            stop "$where: $port reaches no pin to hold"
        }
        foreach level {0 1} {
            if {[llength [dict get $levels $level]] > 0} {
                set_case_analysis $level [dict get $levels $level]
            }
        }
        lappend held {*}$pins
        puts "check_views: $where: $port held at the [llength $pins] pins that it reaches, $gates clock gates left free"
    }

    set slacks [port_slacks]
    if {[llength $lifted] > 0} {
        puts "check_views: $where: case analysis of [join $lifted {, }] lifted for its own slacks"
        set slacks [dict merge $slacks [lifted_slacks $lifted $held]]
    }
    set channel [open $table w]
    dict for {port values} $slacks {
        puts $channel "$port $values"
    }
    close $channel
    puts "check_views: $where: wrote $table"
    exit 0
}

puts "check_views: $where: comparing the views"

# Read the signal pins of the abstract, and its supply pins
read_lef [setting VIEWS_TECH_LEF]
read_lef [setting VIEWS_LEF]
set lef_pins {}
set lef_supplies {}
set masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "BLOCK"} {
            lappend masters $master
        }
    }
}
if {[llength $masters] != 1} {
    stop "[setting VIEWS_LEF] holds [llength $masters] blocks, not one"
}
set master [lindex $masters 0]
set cell [$master getName]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies [$mterm getName]
    } else {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}

# Read the pin table
set csv [setting VIEWS_PINS]
set lines [split [string trim [read_text $csv]] \n]
if {[lindex $lines 0] ne "name,direction,edge,layer,x_um,y_um,order"} {
    stop "$csv does not begin with the expected header"
}
set table_pins {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 7} {
        stop "$csv line $number has [llength $fields] fields, not 7"
    }
    lassign $fields pin direction edge
    if {$edge ni {north east south west}} {
        stop "$csv line $number names the edge '$edge'"
    }
    dict set table_pins $pin $direction
}

# Read the port declarations of the netlist
set netlist_pins {}
set declarations {}
set text [read_text [setting VIEWS_NETLIST]]
foreach {line direction range port} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $text] {
    lappend declarations $direction $range $port
    if {$range eq ""} {
        dict set netlist_pins $port $direction
    } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set netlist_pins "$port\[$bit\]" $direction
        }
    }
}

# Read the pins of the timing model, bits rather than whole buses
read_liberty [setting VIEWS_LIB]
set lib_names {}
foreach pin [get_lib_pins */$cell/*] {
    lappend lib_names [get_name $pin] [get_property $pin direction]
}
set lib_pins {}
foreach {pin direction} $lib_names {
    if {[lsearch -glob [dict keys $lib_names] "$pin\\\[*"] < 0} {
        dict set lib_pins $pin $direction
    }
}

# Compare each pin list with the model's
set faults 0
foreach {label pins} [list abstract $lef_pins "pin table" $table_pins netlist $netlist_pins] {
    set found 0
    dict for {pin direction} $lib_pins {
        if {![dict exists $pins $pin]} {
            puts "check_views: $where: $pin is in the timing model but not in the $label"
            incr faults
        } elseif {[dict get $pins $pin] ne $direction} {
            puts "check_views: $where: $pin is $direction in the timing model but [dict get $pins $pin] in the $label"
            incr faults
        } else {
            incr found
        }
    }
    dict for {pin direction} $pins {
        if {![dict exists $lib_pins $pin]} {
            puts "check_views: $where: $pin is in the $label but not in the timing model"
            incr faults
        }
    }
    puts "check_views: $where: $found pins agree between the timing model and the $label"
}
if {[llength $lef_supplies] == 0} {
    puts "check_views: $where: the abstract has no supply pins"
    incr faults
}

# Wrap the model in a top with the block's ports
set wrapper $work/${name}_${mode}_${corner}_wrapper.v
set channel [open $wrapper w]
set ports [lmap {direction range port} $declarations {set port}]
puts $channel "module views_check ([join $ports {, }]);"
foreach {direction range port} $declarations {
    puts $channel "  $direction $range $port;"
}
puts $channel "  $cell u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

# Time the model with the same constraints
read_verilog $wrapper
link_design views_check
set bounded [read_port_constraints [setting VIEWS_SDC] $work]
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
set model_slacks [port_slacks]
if {[llength $lifted] > 0} {
    set model_slacks [dict merge $model_slacks [lifted_slacks $lifted [get_ports $lifted]]]
}
set channel [open $work/${name}_${mode}_${corner}_model.txt w]
dict for {port values} $model_slacks {
    puts $channel "$port $values"
}
close $channel

# Compare the port slacks with those of the netlist
set netlist_slacks {}
foreach line [split [string trim [read_text $table]] \n] {
    dict set netlist_slacks [lindex $line 0] [lrange $line 1 2]
}
set compared 0
set untimed 0
set worst {0.0 0.0}
set left_out [lsort -unique [concat $clocks $bounded]]
puts "check_views: $where: clocks and ports under set_max_delay left out: [join $left_out {, }]"
dict for {port values} $netlist_slacks {
    if {$port in $left_out} {
        continue
    }
    if {![dict exists $model_slacks $port]} {
        puts "check_views: $where: $port is not a port of the timing model"
        incr faults
        continue
    }
    foreach side {0 1} label {setup hold} {
        set real [lindex $values $side]
        set model [lindex [dict get $model_slacks $port] $side]
        if {$real eq "none" && $model eq "none" && $port ni $lifted} {
            incr untimed
            continue
        }
        if {$real eq "none" || $model eq "none"} {
            puts "check_views: $where: $port $label slack is $real in the netlist and $model in the model"
            incr faults
            continue
        }
        set gap [expr {abs($model - $real)}]
        if {$port in $lifted} {
            puts [format "check_views: %s: %s %s slack %.1f ps in the netlist, %.1f ps in the model, without case analysis" \
                $where $port $label $real $model]
        }
        lset worst $side [expr {max([lindex $worst $side], $gap)}]
        incr compared
        if {$gap > $tolerance} {
            puts [format "check_views: %s: %s %s slack %.1f ps in the netlist, %.1f ps in the model" \
                $where $port $label $real $model]
            incr faults
        }
    }
}
if {$compared == 0} {
    stop "$where: no port slack to compare"
}
puts [format "check_views: %s: %d port slacks, setup within %.1f ps, hold within %.1f ps (limit %.1f ps), %d untimed on both sides" \
    $where $compared {*}$worst $tolerance $untimed]

if {$faults > 0} {
    stop "$where: $faults faults"
}
puts "check_views: $where: PASS"
