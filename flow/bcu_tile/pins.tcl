# Tile pins: data, clocks, resets and scan on the north edge, which faces the spine in the south row, and the
# ring on the short edges, ring_in west and ring_out east at equal heights so that neighbours line up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Pin tracks: M5 runs north-south, M4 east-west, both at 48 nm from an offset of 12 nm
set pitch 0.048
set offset 0.012
set length 0.24
proc on_track {value pitch offset} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Evenly over the interval, on whole tracks
proc north_row {names from to} {
    upvar pitch pitch offset offset length length height height
    set step [expr {floor(($to - $from) / [llength $names] / $pitch) * $pitch}]
    set x [expr {$from + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x $pitch $offset] $height] \
            -pin_size [list 0.024 $length] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc side_row {names x layer y step} {
    upvar pitch pitch offset offset length length
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x [on_track $y $pitch $offset]] \
            -pin_size [list $length 0.024] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

proc bus {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Clocks in the middle of the north edge
set middle [expr {$width / 2}]
place_pin -pin_name clk -layer M5 -location [list [on_track [expr {$middle - 0.48}] $pitch $offset] $height] \
    -pin_size [list 0.024 $length] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M5 -location [list [on_track [expr {$middle + 0.48}] $pitch $offset] $height] \
    -pin_size [list 0.024 $length] -force_to_die_boundary

# Terms and stall west of the clocks, estimate, resets, result and scan east of them
set corner 2.0
north_row [concat [bus term_residue 32] [bus term_factor 32] term_first term_last stall] $corner [expr {$middle - 1.5}]
north_row [concat [bus v_value 5] v_valid rst_n ring_rst_n [bus result 32] scan_en [bus scan_in 4] [bus scan_out 4]] \
    [expr {$middle + 1.5}] [expr {$width - $corner}]

# Ring on the short edges, centred on the tile's height
set step 0.096
set ring_in [concat ring_in_valid [bus ring_in_data 48]]
set ring_out [concat ring_out_valid [bus ring_out_data 48]]
set bottom [expr {($height - [llength $ring_in] * $step) / 2}]
side_row $ring_in 0 M4 $bottom $step
side_row $ring_out $width M4 $bottom $step
