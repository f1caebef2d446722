# View writing helpers

# Swap the writer's header lines for one that names the generator, and stop
# on a file path left in a view that is committed. The writer stamps its own
# version and the library files it read, which would make the views differ
# between machines.
proc restamp {path title {committed 1}} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel

    # Drop the writer's own lines at the top
    while {[regexp {^[^\n]*(generated-by:|# libraries:)[^\n]*\n} $text line]} {
        set text [string range $text [string length $line] end]
    }

    if {$committed && [regexp -line {(^|[\s"'\{])(/(opt|usr|home|root|tmp|var|work)/\S*)} $text -> lead found]} {
        error "views: $path names the path $found"
    }

    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel "$title\n$text"
    close $channel
    puts "views: wrote $path"
}

# Read the cell libraries of one corner, or of several named corners
proc read_corner_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set variable VIEWS_LIBS_[string toupper $corner]
        if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
            error "views: $variable is not set"
        }
        foreach library $::env($variable) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $library
            } else {
                read_liberty $library
            }
        }
    }
}
