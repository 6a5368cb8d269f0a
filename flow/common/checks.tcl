# Checks of a placed level, for the flow to stop on

set check_failures {}

proc check_fail {message} {
    global check_failures
    puts "CHECK FAIL: $message"
    lappend check_failures $message
}

# A query in the SDC that matches nothing stops the read. OpenSTA would only warn and drop the constraint.
proc check_strict_queries {} {
    foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
        rename ::$command ::check_loose_$command
        proc ::$command {args} [string map [list @ $command] {
            set found [::check_loose_@ {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "SDC: @ $args matches nothing"
            }
            return $found
        }]
    }
}

proc check_read_sdc {file} {
    check_strict_queries
    if {[catch {read_sdc $file} message]} {
        check_fail $message
    }
}

# The driver of a net, through buffers and inverters
proc check_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
            return $inst
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc check_gated {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return 0
    }
    set source [check_source [$clock getNet]]
    return [expr {$source ne "" && [string match ICG* [[$source getMaster] getName]]}]
}

# A pin or port that OpenSTA leaves untimed only because a clock gate's test enable is held at 1: the
# registers behind the gate get no clock edge, although the gate is open. Sign-off times them.
proc check_behind_open_gate {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set source [check_source [$bterm getNet]]
        return [expr {$source ne "" && [check_gated $source]}]
    }
    set split [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
        return 0
    }
    if {[check_gated $inst]} {
        return 1
    }
    set source [check_source [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]]
    return [expr {$source ne "" && [check_gated $source]}]
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
proc check_constrained {mode} {
    set excused 0
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lrange $error 1 end]
        if {$mode eq "shift" && [regexp {unconstrained endpoints|no clock} [lindex $error 0]]} {
            set left {}
            foreach object $objects {
                if {[check_behind_open_gate $object]} {
                    incr excused
                } else {
                    lappend left $object
                }
            }
            set objects $left
            if {![llength $objects]} continue
        }
        check_fail "[lindex $error 0] [llength $objects]: [lrange $objects 0 9]"
    }
    puts "Untimed behind open clock gates: $excused"
}

# Macros: placed and fixed inside the core, on the manufacturing grid, in an allowed orientation, apart.
# allowed: {MASTER {ORIENTATIONS} ...}; a macro of any other master is illegal.
proc check_macros {allowed} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        if {![dict exists $allowed [$master getName]]} {
            check_fail "macro $name: master [$master getName] is not expected at this level"
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            check_fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni [dict get $allowed [$master getName]]} {
            check_fail "macro $name is in [$inst getOrient], allowed [dict get $allowed [$master getName]]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            check_fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            check_fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                check_fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "Macros: [llength $macros]"
}

# Every supply pin on a net of its kind, and each supply net whole
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr open
            }
        }
    }
    puts "Unconnected supply pins: $open"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName]} message] || $message == 0} {
            check_fail "supply net [$net getName] fails check_power_grid $message"
        }
    }
}

# Figures of the placed level
proc report_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set cells 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        set area [expr {$area + $size}]
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "Die %.3f x %.3f um, core %.0f um2" \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
    puts [format "Cells %d (taps and buffers included), area %.0f um2, macros %.0f um2, utilization %.1f%%" \
        $cells $area $macro_area [expr {100 * ($area + $macro_area) / $core_area}]]
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

proc check_finish {} {
    global check_failures
    if {[llength $check_failures]} {
        error "[llength $check_failures] checks failed"
    }
    puts "CHECK PASS"
}
