# Pictures of the layout

# Units in the order in which the GUI's module view hands out its palette:
# the top module takes the first colour and each module made after it the
# next, so the colour beside a unit is the one that the view will draw. A cell
# takes the first unit whose pattern its name matches; macros go to the SRAM
# macros and cells of no unit to clock and repair. The spare cells
# (flow/spares.tcl) come last and take magenta, the palette's next colour,
# which no unit uses; the placed picture highlights them in the same colour.
set units {
    tensor               "dark orange"   #ff8c00 {u_corr.u_tensor.*}
    correlation          gold            #ffd700 {u_corr.*}
    rotation             lime            #00ff00 {u_linebuf.u_rotate.*}
    "clock and repair"   "dark violet"   #9400d3 {}
    formatter            "spring green"  #00fa9a {u_fmt.*}
    solver               crimson         #dc143c {u_solve.*}
    "registers and port" cyan            #00ffff {u_regs.* u_reg_port.* u_rst_sync.* u_ctl_rst_sync.*}
    "line buffer"        "deep sky blue" #00bfff {u_linebuf.*}
    "SRAM macros"        blue            #0000ff {}
    sequencer            "green yellow"  #adff2f {u_seq.*}
    input                orchid          #da70d6 {u_in.*}
    "spare cells"        magenta         #ff00ff {spare_c*}
}
foreach {unit colour_name colour patterns} $units {
    set colour_names($unit) $colour_name
    set colours($unit) $colour
}
set legend_order {input "line buffer" rotation sequencer correlation tensor solver formatter
    "registers and port" "clock and repair" "SRAM macros" "spare cells"}

# Read the layout, then draw in the GUI, which the offscreen platform runs
# without a display
if {![gui::enabled]} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)

    if {[info exists ::env(PICTURE_UNITS)]} {
        # Make one module per unit, in palette order
        set block [ord::get_db_block]
        foreach {unit colour_name colour patterns} $units {
            set module($unit) [odb::dbModule_create $block "unit_[string map {" " _} $unit]"]
            set cells($unit) 0
        }

        # Move each cell into its unit; fill stays in the top module, hidden
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isFiller]} {
                continue
            }
            set name [$inst getName]
            set cell_unit "clock and repair"
            if {[$master isBlock]} {
                set cell_unit "SRAM macros"
            } else {
                foreach {unit colour_name colour patterns} $units {
                    set matches [lmap pattern $patterns {string match $pattern $name}]
                    if {1 in $matches} {
                        set cell_unit $unit
                        break
                    }
                }
            }
            $module($cell_unit) addInst $inst
            incr cells($cell_unit)
        }

        # Print the legend as a table
        puts "picture: unit colours"
        puts "| Unit | Colour | Cells |"
        puts "|---|---|---|"
        foreach unit $legend_order {
            puts "| $unit | $colour_names($unit) | $cells($unit) |"
        }
    }
    gui::show "source [info script]" false
} elseif {![info exists ::env(PICTURE_UNITS)]} {
    # Show cells, macros and signal wires, without the supply straps
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true

    # Spare cells in their own colour: highlight group 3 is magenta
    set spares [select -type Inst -name spare_c* -highlight 3]
    puts "picture: $spares spare cells highlighted in magenta"

    # Draw at PICTURE_UM_PER_PIXEL, 0.25 um a pixel unless set
    set um_per_pixel 0.25
    if {[info exists ::env(PICTURE_UM_PER_PIXEL)]} {
        set um_per_pixel $::env(PICTURE_UM_PER_PIXEL)
    }
    save_image -resolution $um_per_pixel $::env(PICTURE)
    puts "picture: wrote $::env(PICTURE)"
} else {
    # Show the cells coloured by unit and the macros, without fill
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Module view" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # Show signal and clock wires faintly, without the supply straps
    gui::set_display_controls "Shape Types/Routing/Segments" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color "#2e2e2e"
    }

    # Mark where pixels enter and records leave
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [expr {[$die xMin] / double($dbu)}]
    set y0 [expr {[$die yMin] / double($dbu)}]
    set x1 [expr {[$die xMax] / double($dbu)}]
    set y1 [expr {[$die yMax] / double($dbu)}]
    foreach {port text anchor x} [list s_axis_tvalid "pixels \u25b6" "right center" [expr {$x0 - 3}] \
        m_axis_tvalid "\u25b6 records" "left center" [expr {$x1 + 3}]] {
        set pin [[$block findBTerm $port] getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        add_label -position "$x $y" -anchor $anchor -color white -size 12 $text
    }

    # Draw the legend under the die, four units a row
    set column [expr {($x1 - $x0) / 4.0}]
    set entry 0
    foreach unit $legend_order {
        set x [expr {$x0 + ($entry % 4) * $column}]
        set y [expr {$y0 - 9 - ($entry / 4) * 8}]
        add_label -position "$x $y" -anchor "left center" -color $colours($unit) -size 14 "\u25a0"
        add_label -position "[expr {$x + 7}] $y" -anchor "left center" -color "#d8d8d8" -size 12 $unit
        incr entry
    }

    # Draw the die with the legend, 1300 pixels wide
    save_image -area "[expr {$x0 - 30}] [expr {$y0 - 34}] [expr {$x1 + 32}] [expr {$y1 + 4}]" \
        -width 1300 $::env(PICTURE)
    puts "picture: wrote $::env(PICTURE)"
}
