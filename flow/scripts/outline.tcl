set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# areas by query
# Every register becomes its scan twin after the floorplan, so it is counted at that size here.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {__(e?df)} [$master getName] {__s\1} scan_name]} {
        set master [$db findMaster $scan_name]
        if {$master eq "NULL"} {
            utl::error FLW 900 "[$inst getName]: no scan register $scan_name"
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# tap share
# tapcell puts one tap in every 28 um of row, staggered, so taps take this share of the free rows.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap getWidth]) / $micron / 28.0}]

# core size
# From RTL freeze on, the core comes from the placed area of standard cells, taps and macros
# (LFM_PLACED_AREA), and the estimate from the synthesized cells is only reported.
set utilization [expr {$::env(LFM_UTILIZATION) / 100.0}]
set aspect $::env(LFM_ASPECT_RATIO)
set estimate [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
if {[info exists ::env(LFM_PLACED_AREA)]} {
    set core_area [expr {$::env(LFM_PLACED_AREA) / $utilization}]
} else {
    set core_area $estimate
}
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]

# die margin
# Four rows between core and die on the north and south, the routing gap for the tied port-1
# pins on the macros' far edges. The die is the 2:1 rectangle, and the core's lower left
# corner lies on the site and row grid.
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set core_y0 [expr {4 * $row_height}]
set die_height [expr {round(($height + 2 * $core_y0) * 100.0) / 100.0}]
set die_width [expr {$aspect * $die_height}]
set core_x0 [expr {round(($die_width - $width) / 2 / $site_width) * $site_width}]

# outline
# The flow initializes the floorplan from DIE_AREA and CORE_AREA after this hook.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 [expr {$die_width - $core_x0}] [expr {$die_height - $core_y0}]]
utl::info FLW 901 [format "outline: cells %.0f um2, macros %.0f um2, taps %.1f%% of rows" \
    $cell_area $macro_area [expr {100.0 * $tap_share}]]
utl::info FLW 902 [format "outline: core %.2f x %.2f um for %s%%, die %s" \
    $width $height $::env(LFM_UTILIZATION) $::env(DIE_AREA)]
utl::info FLW 903 [format "outline: core area %.0f um2, %.0f um2 from the synthesized cells" \
    $core_area $estimate]
