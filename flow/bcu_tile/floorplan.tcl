# Tile outline, sized from the netlist for the final utilization

source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster] $dbu]}]
}
set scan_area 0.0
foreach inst [scan_candidates $block] {
    set master [$inst getMaster]
    set scan_area [expr {$scan_area + [area_um2 [scan_twin $master] $dbu] - [area_um2 $master $dbu]}]
}

# Buffers, clock tree and repair come on top of the netlist, and then the taps
set final_area [expr {($cell_area + $scan_area) * $::env(FINAL_AREA_GROWTH)}]
set core_area [expr {$final_area / ($::env(FINAL_UTILIZATION) / 100.0)}]

# Rows and sites
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# Outline of the given aspect, long edge horizontal, with the margin on every side, on whole rows and sites
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_MARGIN)
set height [expr {(($aspect + 1) * $margin + sqrt(pow(($aspect - 1) * $margin, 2) + $aspect * $core_area)) / $aspect}]
set rows [expr {int(ceil(($height - 2 * $margin) / $row_height))}]
set sites [expr {int(ceil(($aspect * $height - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set taps [expr {$rows * (2 + int($core_width / 25))}]
set core_area [expr {$core_width * $core_height}]
set final_area [expr {$final_area + $taps * [area_um2 $tap $dbu]}]

set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Tile outline %.3f x %.3f um: netlist %.0f um2, scan %.0f um2, final %.0f um2 expected on %.0f um2 of core (%.1f%%)" \
    $width $height $cell_area $scan_area $final_area $core_area [expr {100 * $final_area / $core_area}]]
