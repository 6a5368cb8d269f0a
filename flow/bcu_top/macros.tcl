# Tiles in two rows around the spine, and the SRAMs in pairs at the spine's centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster bcu_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set pitch [expr {$tile_width + $::env(TOP_CHANNEL)}]
set spine_bottom [expr {$::env(TOP_MARGIN_Y) + $tile_height}]

# South row: tiles 0 to 7 west to east in R0. North row: tiles 8 to 15 east to west in R180. Both data edges
# face the spine, and the ring runs from each tile's east edge to the next one's west edge.
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} continue
    if {![regexp {\[(\d+)} [$inst getName] -> index]} {
        error "macros: no tile index in [$inst getName]"
    }
    if {$index < 8} {
        set x [expr {$::env(TOP_MARGIN_X) + $index * $pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $::env(TOP_MARGIN_Y)] -orientation R0
    } else {
        set x [expr {$::env(TOP_MARGIN_X) + (15 - $index) * $pitch}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$spine_bottom + $::env(TOP_SPINE)}]] -orientation R180
    }
}

# SRAMs: the limb buffer's pair west of the centre, the constant store's east of it. The macros of a pair
# face each other across a column for their registers and hold buffers: the west one in MY with its pins on
# its east edge, the east one in R0 with its pins on its west edge.
set sram [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set column 14.0
set gap 40.0
set pair [expr {2 * $sram_width + $column}]
set centre [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set y [expr {$spine_bottom + ($::env(TOP_SPINE) - $sram_height) / 2}]
set limb {}
set constant {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram} continue
    if {[string match *limb* [$inst getName]]} {
        lappend limb [$inst getName]
    } else {
        lappend constant [$inst getName]
    }
}
if {[llength $limb] != 2 || [llength $constant] != 2} {
    error "macros: expected two limb buffer and two constant store SRAMs, found $limb and $constant"
}
foreach names [list [lsort $limb] [lsort $constant]] west [list [expr {$centre - $gap / 2 - $pair}] [expr {$centre + $gap / 2}]] {
    place_macro -macro_name [lindex $names 0] -location [list $west $y] -orientation MY
    place_macro -macro_name [lindex $names 1] -location [list [expr {$west + $sram_width + $column}] $y] -orientation R0
}
