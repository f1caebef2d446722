# Timing model of one mode at one corner

source [file join [file dirname [info script]] common.tcl]

set name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
set lifted [expr {[info exists ::env(VIEWS_LIFT)] ? $::env(VIEWS_LIFT) : {}}]

# Keep the functional names, and put the mode into the others
if {$mode eq "func"} {
    set label ${name}_$corner
    set title "$name timing model, $corner corner"
} else {
    set label ${name}_${mode}_$corner
    set title "$name timing model, $mode mode, $corner corner"
}

read_corner_libraries [list $corner]
read_db $::env(VIEWS_DATABASE)
set cell [[ord::get_db_block] getName]

# Take the hand-off constraints without set_driving_cell. The model would
# count the clock port's driving cell into every arc, and the top adds its
# own driver again.
set channel [open $::env(VIEWS_SDC) r]
set lines [split [read -nonewline $channel] \n]
close $channel
set model_sdc $work/${label}_model.sdc
set channel [open $model_sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" $line]} {
        puts $channel $line
    }
}
close $channel
read_sdc $model_sdc

# Check that the constraints hold each lifted port
set held {}
foreach line $lines {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]*)\}?\]} $line -> ports]} {
        lappend held {*}$ports
    }
}
foreach port $lifted {
    if {$port ni $held} {
        error "views: $::env(VIEWS_SDC) has no case analysis on $port"
    }
}

# Read the parasitics after the constraints, so that the port loads count
read_spef $::env(VIEWS_SPEF)

set lib $out/$label.lib
write_timing_model -library_name $label -cell_name $cell $lib

# Write the lifted ports' own arcs from a second model without their case
# analysis. A port held constant gets no arc, although the top must time it
# when the mode is entered and left.
if {[llength $lifted] > 0} {
    unset_case_analysis [get_ports $lifted]
    set lifted_lib $work/${label}_lifted.lib
    write_timing_model -library_name $label -cell_name $cell $lifted_lib
}

# Give the cell the area of the block's outline. The writer sums the areas
# of the cells inside, which would understate the block in the top's area
# reports.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set channel [open $lib r]
set text [read $channel]
close $channel
if {[regsub -line {^(\s*)area : [0-9.]+;} $text "\\1area : $area;" text] != 1} {
    error "views: $lib has no single cell area to set"
}

# Table templates of a Liberty text given as lines: name, body and the
# index of the line after the template
proc table_templates {lines} {
    set templates {}
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^  lu_table_template\((\S+)\) \{$} $line -> name]} {
            set body {}
        } elseif {[info exists body] && $line eq "  \}"} {
            lappend templates [list $name [join $body \n] $number]
            unset body
        } elseif {[info exists body]} {
            lappend body $line
        }
    }
    return $templates
}

# Move the lifted ports' timing groups into the model
if {[llength $lifted] > 0} {
    set lib_lines [split $text \n]
    set channel [open $lifted_lib r]
    set donor [split [read $channel] \n]
    close $channel

    # Index the model's templates by their body
    set bodies {}
    set last_template 0
    set template_end 0
    foreach template [table_templates $lib_lines] {
        lassign $template template_name body template_end
        dict set bodies $body $template_name
        regexp {(\d+)$} $template_name -> index
        set last_template [expr {max($last_template, $index)}]
    }
    set donor_templates {}
    foreach template [table_templates $donor] {
        dict set donor_templates [lindex $template 0] [lindex $template 1]
    }

    set added {}
    foreach port $lifted {
        # Collect the port's timing groups in the second model
        set groups {}
        set inside 0
        set copying 0
        foreach line $donor {
            if {$line eq "    pin(\"$port\") \{"} {
                set inside 1
            } elseif {$inside && $line eq "    \}"} {
                break
            } elseif {$inside && $line eq "      timing() \{"} {
                set copying 1
            }
            if {$copying} {
                lappend groups $line
            }
        }
        if {[llength $groups] == 0} {
            error "views: $port has no arc even with its case analysis lifted"
        }

        # Name each template after the model's own one with the same body,
        # or add it under a new name
        set renames {}
        foreach {match template} [regexp -all -inline {\((template_\d+)\)} [join $groups \n]] {
            if {[dict exists $renames "($template)"]} {
                continue
            }
            set body [dict get $donor_templates $template]
            if {![dict exists $bodies $body]} {
                set new template_[incr last_template]
                dict set bodies $body $new
                lappend added "  lu_table_template($new) \{" {*}[split $body \n] "  \}"
            }
            dict set renames "($template)" "([dict get $bodies $body])"
        }
        set groups [split [string map $renames [join $groups \n]] \n]

        # Put them at the end of the port's pin group, which must have none
        set at [lsearch -exact $lib_lines "    pin(\"$port\") \{"]
        if {$at < 0} {
            error "views: $lib has no pin $port"
        }
        set end [lsearch -exact -start $at $lib_lines "    \}"]
        if {[lsearch -exact [lrange $lib_lines $at $end] "      timing() \{"] >= 0} {
            error "views: $port already has arcs in $lib"
        }
        set lib_lines [lreplace $lib_lines $end $end {*}$groups "    \}"]
        set arcs [llength [lsearch -all -regexp $groups {^\s+timing_type :}]]
        puts "views: $port: $arcs arcs with its case analysis lifted"
    }
    set lib_lines [linsert $lib_lines $template_end {*}$added]
    set text [join $lib_lines \n]
}

set channel [open $lib w]
puts -nonewline $channel $text
close $channel
restamp $lib "/* $title, written by flow/views/timing_model.tcl from the routed database */"
