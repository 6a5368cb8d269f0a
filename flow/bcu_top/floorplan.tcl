# Top outline from the tile's size: two rows of eight tiles with channels between them, around the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster bcu_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

set width [expr {2 * $::env(TOP_MARGIN_X) + 8 * $tile_width + 7 * $::env(TOP_CHANNEL)}]
set height [expr {2 * $::env(TOP_MARGIN_Y) + 2 * $tile_height + $::env(TOP_SPINE)}]

# The core keeps four rows and twenty sites from the edge, so that its rows and the tiles stay on one grid
set margin 1.08
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Top outline %.3f x %.3f um for tiles of %.3f x %.3f um" $width $height $tile_width $tile_height]
