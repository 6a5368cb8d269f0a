# Top pins: the input stream on the west edge and the output stream on the east edge, both beside the spine,
# and the ring, clocks, resets and test on the south edge, with the clocks at the centre channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set tile [[ord::get_db] findMaster bcu_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set pitch [expr {$tile_width + $::env(TOP_CHANNEL)}]
set spine_bottom [expr {$::env(TOP_MARGIN_Y) + $tile_height}]
set spine_top [expr {$spine_bottom + $::env(TOP_SPINE)}]

proc names {pattern} {
    return [lmap port [get_ports $pattern] {get_name $port}]
}

# Streams beside the spine, with each stream's handshake pins together beside the stage that registers them.
# The output stream's 514 pins also spread over the east ends of the tile rows.
set_io_pin_constraint -group -order -pin_names {in_const in_ready in_valid}
set_io_pin_constraint -group -order -pin_names {out_ready out_valid}
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_bottom $spine_top] \
    -pin_names [names {in_valid in_ready in_data* in_const in_addr*}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$spine_bottom - $::env(TOP_OUTPUT_PIN_REACH)}] \
    [expr {$spine_top + $::env(TOP_OUTPUT_PIN_REACH)}]] \
    -pin_names [names {out_valid out_ready out_data*}]

# Clocks in the centre channel, between tiles 3 and 4
set centre [expr {$::env(TOP_MARGIN_X) + 4 * $tile_width + 3.5 * $::env(TOP_CHANNEL)}]
place_pin -pin_name clk -layer M5 -location [list [expr {$centre - 0.96}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M5 -location [list [expr {$centre + 0.96}] 0] -pin_size {0.024 0.24} -force_to_die_boundary

# Resets and test control beside the clocks, the ring and the top's own chains under tile 0
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre - $pitch / 2}] [expr {$centre + $pitch / 2}]] \
    -pin_names [names {rst_n ring_rst_n scan_en test_mode}]
set chains {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region [format "bottom:0-%.3f" [expr {$::env(TOP_MARGIN_X) + $tile_width}]] \
    -pin_names [concat [names {ring_in_* ring_out_*}] $chains]

# Each tile's chains under its column
for {set index 0} {$index < 16} {incr index} {
    set column [expr {$index < 8 ? $index : 15 - $index}]
    set left [expr {$::env(TOP_MARGIN_X) + $column * $pitch + ($index < 8 ? 0 : $tile_width / 2)}]
    set chains {}
    for {set chain [expr {12 + 4 * $index}]} {$chain < 16 + 4 * $index} {incr chain} {
        lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left [expr {$left + $tile_width / 2}]] -pin_names $chains
}

place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance 2 -min_distance_in_tracks
