# Scan insertion by odb: flop swap before placement, chains by location after it

# Plain flops that get a scan twin. The first stages of synchronizers stay plain, so that no chain passes
# through them, and flops with an asynchronous reset have no scan twin.
proc scan_candidates {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} continue
        if {[string match *sync_stage1* [$inst getName]]} continue
        lappend found $inst
    }
    return $found
}

proc scan_twin {master} {
    regsub {^DFFHQN} [$master getName] SDFH name
    return [[ord::get_db] findMaster $name]
}

# DFFHQN to SDFH. OpenROAD's scan_replace crashes on this platform, and swapMaster needs equal pins.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [scan_candidates $block] {
        set name [$inst getName]
        set twin [scan_twin [$inst getMaster]]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            lappend plain [$inst getName]
        }
    }
    puts "Scan swap: $count flops, [llength $plain] left plain: [lsort $plain]"
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "scan: [$inst getName] is no buffer or inverter"
    }
    return [lindex $inputs 0]
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [scan_input $inst]
        }
    }
}

proc scan_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of the given height, from the band and the end nearest the start point
proc scan_order {flops start band} {
    lassign $start start_x start_y
    set bands {}
    set xs {}
    foreach inst $flops {
        lassign [scan_center [$inst getBBox]] x y
        dict lappend bands [expr {abs($y - $start_y) / $band}] [list $x $inst]
        lappend xs $x
    }
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set eastward [expr {$start_x < $middle}]
    set order {}
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc scan_buffer {block name bterm} {
    set master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
    set buffer [odb::dbInst_create $block $master $name]
    lassign [scan_center [$bterm getBBox]] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The input pin that must take the chain's end: the RTL ties scan_out low, and the tie goes. A port buffer
# that the flow put behind the tie is kept, and one is added where there is none.
proc scan_output_pin {block bterm index} {
    set net [$bterm getNet]
    set driver [scan_driver $net]
    if {$driver eq ""} {
        error "scan: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        set buffer [scan_buffer $block "scan_out_buffer_$index" $bterm]
        [$buffer findITerm Y] connect $net
        return [$buffer findITerm A]
    }
    set input [scan_input $inst]
    set inner [$input getNet]
    set inner_driver [scan_driver $inner]
    if {$inner_driver eq "" || ![string match TIELO* [[[$inner_driver getInst] getMaster] getName]]} {
        error "scan: [$bterm getName] is driven by [$inst getName], not by a tie"
    }
    odb::dbInst_destroy [$inner_driver getInst]
    $input disconnect
    if {[llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} {
        odb::dbNet_destroy $inner
    }
    return $input
}

# Chains per clock port, such as {clk {0 1} ring_clk {2 3}}, each from scan_in[i] to scan_out[i]. A domain's
# flops are split into slabs from west to east, one a chain, and each slab is walked in bands from its pins.
proc scan_stitch {chains {band_um 2.16}} {
    set block [ord::get_db_block]
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [scan_clock_port [$inst findITerm CLK]]
        if {![dict exists $chains $port]} {
            error "scan: [$inst getName] is clocked from '$port', which has no chain"
        }
        dict lappend domains $port $inst
    }

    dict for {port indices} $chains {
        set flops {}
        foreach inst [dict get $domains $port] {
            lappend flops [list [lindex [scan_center [$inst getBBox]] 0] $inst]
        }
        set flops [lsort -integer -index 0 $flops]
        set size [expr {([llength $flops] + [llength $indices] - 1) / [llength $indices]}]
        foreach index $indices {
            set group [lmap entry [lrange $flops 0 [expr {$size - 1}]] {lindex $entry 1}]
            set flops [lrange $flops $size end]

            set input [$block findBTerm "scan_in\[$index\]"]
            set output [$block findBTerm "scan_out\[$index\]"]
            set order [scan_order $group [scan_center [$input getBBox]] $band]

            set buffer [scan_buffer $block "scan_in_buffer_$index" $input]
            [$buffer findITerm A] connect [$input getNet]
            set net [odb::dbNet_create $block "scan_in_chain_$index"]
            [$buffer findITerm Y] connect $net
            foreach inst $order {
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm QN] connect $net
                }
            }
            [scan_output_pin $block $output $index] connect $net
            puts "Scan chain $index on $port: [llength $order] flops"
        }
    }
}
