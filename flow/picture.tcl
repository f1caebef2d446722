# Picture of the placed layout

# Read the layout, then draw in the GUI, which the offscreen platform runs
# without a display
if {![gui::enabled]} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
    gui::show "source [info script]" false
} else {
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

    # Draw at PICTURE_UM_PER_PIXEL, 0.25 um a pixel unless set
    set um_per_pixel 0.25
    if {[info exists ::env(PICTURE_UM_PER_PIXEL)]} {
        set um_per_pixel $::env(PICTURE_UM_PER_PIXEL)
    }
    save_image -resolution $um_per_pixel $::env(PICTURE)
    puts "picture: wrote $::env(PICTURE)"
}
