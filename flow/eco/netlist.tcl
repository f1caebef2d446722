# ECO netlist comparison

# Every net carries the values of 512 random patterns, one bit a pattern.
# Registers, macros, clock gates and ports are the cut points: a cut point
# of one name gets the same random value in the database and in the new
# netlist, and logic is evaluated from the Liberty functions.
set ::eco_width 512
set ::eco_mask [expr {(1 << $::eco_width) - 1}]
set ::eco_draws 0
set ::eco_cut_values [dict create]
set ::eco_models [dict create]
interp recursionlimit {} 20000

# Names without Verilog escapes or odb's bracket escapes
proc plain_name {name} {
    string map {\\ {}} [string trim $name]
}

# Name as odb keeps it, with escaped brackets
proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Draw 64 bits by splitmix64
proc draw64 {} {
    set z [expr {($::eco_draws * 0x9E3779B97F4A7C15 + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
    incr ::eco_draws
    set z [expr {(($z ^ ($z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
    expr {$z ^ ($z >> 31)}
}

proc cut_value {key} {
    if {![dict exists $::eco_cut_values $key]} {
        set value 0
        for {set bits 0} {$bits < $::eco_width} {incr bits 64} {
            set value [expr {($value << 64) | [draw64]}]
        }
        dict set ::eco_cut_values $key $value
    }
    dict get $::eco_cut_values $key
}

proc popcount {value} {
    string length [string map {0 {}} [format %llb $value]]
}

# A value that few patterns set or clear says too little to match nets by
proc telling {value} {
    set ones [popcount $value]
    expr {$ones >= $::eco_width / 32 && $ones <= $::eco_width - $::eco_width / 32}
}

# Model of a cell: its kind (logic, cut or physical), inputs and, for
# logic, a procedure for each output. A cell with an output that no
# function of its inputs gives (flops, clock gates, macros) is a cut.
proc cell_model {master} {
    if {[dict exists $::eco_models $master]} {
        return [dict get $::eco_models $master]
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set inputs {}
    set clocks {}
    set register 0
    set outputs {}
    set kind physical
    if {$cell ne ""} {
        set kind logic
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_property $pin name]
            switch [get_property $pin direction] {
                input {
                    lappend inputs $name
                    if {[get_property $pin is_clock]} {
                        lappend clocks $name
                    }
                    if {[get_property $pin is_register_clock]} {
                        set register 1
                    }
                }
                output {lappend outputs $name [get_property $pin function]}
            }
        }
        if {[llength $outputs] == 0} {
            set kind physical
        }
        foreach {name function} $outputs {
            set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
            if {$function eq "" || [llength [lsort -unique [concat $names $inputs]]] > [llength $inputs]} {
                set kind cut
            }
        }
    }
    set procedures {}
    if {$kind eq "logic"} {
        foreach {name function} $outputs {
            set body [string map {! ~ * & + |} $function]
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
            if {$function in {0 1}} {
                set body [expr {$function ? {$::eco_mask} : 0}]
            }
            set procedure ::eco_cell::${master}::$name
            namespace eval ::eco_cell::$master {}
            proc $procedure $inputs "expr {($body) & \$::eco_mask}"
            lappend procedures $name $procedure
        }
    }
    set model [dict create kind $kind inputs $inputs clocks $clocks register $register outputs [dict keys $outputs] functions $outputs \
        procedures $procedures]
    dict set ::eco_models $master $model
    return $model
}

# A buffer passes its one input unchanged
proc is_buffer {master} {
    set model [cell_model $master]
    set functions [dict get $model functions]
    expr {[dict get $model kind] eq "logic" && [dict size $functions] == 1
        && [lindex $functions 1] eq [dict get $model inputs]}
}

# Read a flat gate-level netlist into ::new: instances with master and pin
# connections, the driver of each net, and the ports
proc read_netlist {path} {
    set ::new [dict create instances {} drivers {} ports {}]
    set instances [dict create]
    set ports [dict create]
    set channel [open $path r]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> direction msb lsb names]} {
            foreach port [split $names ,] {
                set port [plain_name $port]
                if {$msb eq ""} {
                    dict set ports $port $direction
                } else {
                    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                        dict set ports "$port\[$bit\]" $direction
                    }
                }
            }
        } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master instance]} {
            set name [plain_name $instance]
            set pins [dict create]
        } elseif {$name ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
            set net [string trim $net]
            if {[regexp {^\{(.*)\}$} $net -> bits]} {
                set bits [split $bits ,]
                set msb [expr {[llength $bits] - 1}]
                foreach bit $bits {
                    dict set pins "$pin\[$msb\]" [plain_name $bit]
                    incr msb -1
                }
            } elseif {$net ne ""} {
                dict set pins $pin [plain_name $net]
            }
        } elseif {$name ne "" && [regexp {^\s*\);} $line]} {
            dict set instances $name [dict create master $master pins $pins]
            set name ""
        }
    }
    close $channel

    # Index the drivers
    set drivers [dict create]
    dict for {port direction} $ports {
        if {$direction eq "input"} {
            dict set drivers $port [list port $port]
        }
    }
    dict for {instance data} $instances {
        set model [cell_model [dict get $data master]]
        dict for {pin net} [dict get $data pins] {
            if {$pin in [dict get $model outputs]} {
                dict set drivers $net [list pin $instance $pin]
            }
        }
    }
    dict set ::new instances $instances
    dict set ::new drivers $drivers
    dict set ::new ports $ports
    puts "eco: read [dict size $instances] cells and [dict size $ports] port bits from $path"
}

# Value of a net of the new netlist
proc new_value {net} {
    if {[info exists ::new_values($net)]} {
        return $::new_values($net)
    }
    set drivers [dict get $::new drivers]
    if {![dict exists $drivers $net]} {
        set value [cut_value "open new $net"]
    } else {
        set driver [dict get $drivers $net]
        if {[lindex $driver 0] eq "port"} {
            set value [cut_value "port [lindex $driver 1]"]
        } else {
            lassign $driver kind instance pin
            set data [dict get $::new instances $instance]
            set model [cell_model [dict get $data master]]
            if {[dict get $model kind] eq "cut"} {
                set value [cut_value "pin $instance $pin"]
            } else {
                set arguments {}
                foreach input [dict get $model inputs] {
                    if {[dict exists $data pins $input]} {
                        lappend arguments [new_value [dict get $data pins $input]]
                    } else {
                        lappend arguments 0
                    }
                }
                set value [[dict get $model procedures $pin] {*}$arguments]
            }
        }
    }
    set ::new_values($net) $value
    return $value
}

# Driver of a database net: a port, or an instance pin
proc db_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# Value of a database net
proc db_value {net} {
    if {[info exists ::db_values($net)]} {
        return $::db_values($net)
    }
    set driver [db_driver $net]
    if {$driver eq ""} {
        set value [cut_value "open db [$net getName]"]
    } elseif {[lindex $driver 0] eq "port"} {
        set value [cut_value "port [lindex $driver 1]"]
    } else {
        set iterm [lindex $driver 1]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set model [cell_model $master]
        set pin [[$iterm getMTerm] getName]
        if {[dict get $model kind] ne "logic"} {
            set value [cut_value "pin [plain_name [$inst getName]] $pin"]
        } else {
            set arguments {}
            foreach input [dict get $model inputs] {
                set input_net [[$inst findITerm $input] getNet]
                lappend arguments [expr {$input_net eq "NULL" ? 0 : [db_value $input_net]}]
            }
            set value [[dict get $model procedures $pin] {*}$arguments]
        }
    }
    set ::db_values($net) $value
    return $value
}
