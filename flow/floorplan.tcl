# Core outline from the netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row site
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum macro and cell area, each flop at the size of its scan flop
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set macro_height 0.0
set macro_width 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set area [expr {$width * $height}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {max($macro_width, $width)}]
        set macro_height [expr {max($macro_height, $height)}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_$flavor]
        if {$twin eq "NULL"} {
            error "floorplan: [$master getName] has no scan flop SDFHx${drive}_$flavor"
        }
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set scan_area [expr {$scan_area + $area}]
}
if {$macro_count != 20} {
    error "floorplan: expected 20 line SRAMs, found $macro_count"
}

# Size the core at the planned utilization and aspect ratio, unless the
# outline is frozen
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($macro_area + $scan_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$width / $aspect}]
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne ""} {
    lassign $::env(FLOORPLAN_CORE_SIZE) width height
}

# Snap the height so that both macro bands sit on the M4 tracks (0.048 um)
# and the rows (0.27 um) at once, and the width to the sites.
set track 0.048
set y_grid [expr {$row_height * 8}]
if {abs($y_grid / $track - round($y_grid / $track)) > 1e-6} {
    error "floorplan: rows of $row_height um do not meet the M4 tracks every 8 rows"
}
set height [expr {round($height / $y_grid) * $y_grid}]
set width [expr {round($width / $site_width) * $site_width}]

# Check that the bands and channels fit
set channel $::env(SRAM_CHANNEL)
set band_width [expr {$macro_count / 2 * $macro_width + $macro_count / 4 * $channel}]
set centre_band [expr {$height - 2 * $macro_height}]
if {$centre_band < 14} {
    error "floorplan: a core of [format %.2f $height] um leaves a centre band of [format %.2f $centre_band] um between the macro bands"
}
if {$width - $band_width < 28} {
    error "floorplan: a core of [format %.2f $width] um leaves no west and east regions beside a band of [format %.2f $band_width] um"
}

# Set the outline for initialize_floorplan, with a margin of one grid step
# for the pins
set margin $y_grid
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# Report the figures
set growth [expr {$scan_area / $cell_area}]
set report [open $::env(REPORTS_DIR)/2_1_floorplan_area.txt w]
foreach {label value} [list \
    "macro area um2" [format %.1f $macro_area] \
    "cell area um2" [format %.1f $cell_area] \
    "cell area after scan swap um2" [format %.1f $scan_area] \
    "scan growth" [format %.4f $growth] \
    "target utilization" $utilization \
    "core width um" [format %.3f $width] \
    "core height um" [format %.3f $height] \
    "core area um2" [format %.1f [expr {$width * $height}]] \
    "utilization after snapping" [format %.4f [expr {($macro_area + $scan_area) / $width / $height}]] \
    "die area" $::env(DIE_AREA) \
    "core area" $::env(CORE_AREA)] {
    puts $report [format "%-32s %s" $label $value]
    puts "floorplan: $label $value"
}
close $report
