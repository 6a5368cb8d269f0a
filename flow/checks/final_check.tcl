# Targets of a level's final database that sign-off does not measure

set script [file normalize [info script]]
source [file dirname $script]/sessions.tcl

set level $::env(DESIGN_NAME)
set design $::env(CHECK_DESIGN)
set report $::env(CHECK_REPORT)
set stem [file rootname [file tail $design]]
set spef [file rootname $design].spef

# Limits of the specification. A utilization of 62% as written is met by a figure that rounds to 62.
set slvt_limit 25.0
set utilization_bands {bcu_tile {61.5 62.5}}

set sessions {{slow func} {slow shift} {fast func} {fast shift}}
set corner_names {slow SS fast FF}

# Database items and one session for each corner and mode
if {![info exists ::env(CHECK_SESSION)]} {
    set header "Final checks of $level on $design"
    if {$stem ne "6_final"} {
        append header ", a trial on a database that is not final"
    }
    puts $header

    if {![file exists $design]} {
        item 0 "database $design is missing"
        conclude $report $header "final check $level"
    }
    read_db $design
    set block [ord::get_db_block]

    # SLVT share of the standard cells, physical-only cells left out, and the area of all but fill
    set cells 0
    set slvt 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} || [string match DECAP* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    item [expr {$cells > 0 && $share <= $slvt_limit}] \
        [format "SLVT share %d of %d standard cells, %.1f%% (at most %.0f%%)" $slvt $cells $share $slvt_limit]

    # Utilization of the core by cells, taps included and fill left out, as the floorplan check counts it
    if {[dict exists $utilization_bands $level]} {
        lassign [dict get $utilization_bands $level] low high
        set core [$block getCoreArea]
        set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
        item [expr {$percent >= $low && $percent < $high}] \
            [format "utilization %.2f%% of the core, target 62%% (judged in \[%.1f, %.1f))" $percent $low $high]
    }

    # Timing, one corner loaded in each session
    run_sessions $::env(OPENROAD_EXE) $script $report $sessions 3600
    conclude $report $header "final check $level"
}

# One corner and mode
lassign $::env(CHECK_SESSION) corner mode
set label "[dict get $corner_names $corner] $mode"
puts "Session $label on $design"

source $::env(PLATFORM_TCL)
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db $design

if {[file exists $spef]} {
    read_spef $spef
    item 1 "$label: parasitics from [file tail $spef]"
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    item 0 "$label: no [file tail $spef] beside the database, parasitics estimated from placement"
}

# Clock-path slew limits, as the SDC sets them
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_path_limits $args
    }
    sdc_set_max_transition {*}$args
}

# The stage number tells whether the tree is built, as in the flow's own checks
if {![regexp {^([1-6])_} $stem -> stage]} {
    error "final check: no stage number in $stem"
}
set tree [expr {$stage >= 4}]
set ::clock_tree_built $tree
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
if {$tree} {
    set_propagated_clock [all_clocks]
}
if {$mode eq "shift"} {
    puts "Shift mode: constant 1 on [shift_case_on_flops] scan enables, clock gates free"
}

# The clock figures below read arrivals straight from the timing graph, which only a full search fills
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Insertion delay and skew of each clock at the registers, and at each kind of macro apart. The late
# arrival of the rising edge is used, with the SDC's derate.
if {!$tree} {
    item 0 "$label: no clock tree in $stem, so no insertion delay or skew"
} else {
    set arrivals {}
    set unreached {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set group [expr {[string match *_ASAP7_75t_* $cell] ? "registers" : "$cell clock pins"}]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        foreach clock [get_property $pin clocks] {
            if {$path eq "NULL"} {
                dict lappend unreached [get_name $clock] [get_full_name $pin]
                continue
            }
            dict lappend arrivals [list [get_name $clock] $group] [sta::time_sta_ui [$path arrival]]
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[dict exists $unreached $name]} {
            set pins [dict get $unreached $name]
            item 0 "$label, $name: [llength $pins] register clock pins get no edge ([join [lrange $pins 0 4] {, }])"
        }
        set groups [lsearch -all -inline -index 0 [dict keys $arrivals] $name]
        if {![llength [lsearch -index 1 $groups registers]]} {
            item 0 "$label, $name: reaches no register"
        }
        foreach key [lsort -index 1 $groups] {
            set times [lsort -real [dict get $arrivals $key]]
            set low [lindex $times 0]
            set high [lindex $times end]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            item 1 [format "%s, %s: late insertion %.1f to %.1f ps (mean %.1f) at %d %s, skew %.1f ps; report only, no target in the plan" \
                $label $name $low $high $mean [llength $times] [lindex $key 1] [expr {$high - $low}]]
        }
    }
}

# Slew at every pin of the clock tree
set limits {}
foreach call $clock_path_limits {
    set value ""
    set objects {}
    foreach word $call {
        if {[string match -* $word]} continue
        if {$value eq ""} {
            set value $word
        } else {
            lappend objects {*}$word
        }
    }
    foreach object $objects {
        set name [expr {[string match *_p_Clock $object] ? [get_name $object] : "*"}]
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
set count 0
set worst 0.0
set worst_pin ""
set over {}
foreach pin [get_pins -of_objects [get_cells *]] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    set limit ""
    foreach clock $clocks {
        foreach name [list [get_name $clock] *] {
            if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
                set limit [dict get $limits $name]
            }
        }
    }
    if {$limit ne "" && $slew > $limit} {
        lappend over [list $slew [format "%s %.1f ps over %s" [get_full_name $pin] $slew $limit]]
    }
}
if {!$count} {
    item 0 "$label: no pin carries a clock"
} elseif {![dict size $limits]} {
    item 1 [format "%s: the SDC sets no set_max_transition -clock_path, so no clock slew is limited; worst clock-tree slew %.1f ps at %s, of %d pins (report only)" \
        $label $worst $worst_pin $count]
} else {
    item [expr {![llength $over]}] [format "%s: clock-tree slew at %d pins against the SDC's -clock_path limits %s, worst %.1f ps at %s, %d over%s" \
        $label $count $limits $worst $worst_pin [llength $over] [expr {[llength $over] ? ": [join [lmap entry [lrange [lsort -real -decreasing -index 0 $over] 0 4] {lindex $entry 1}] {, }]" : ""}]]
}

# The accumulate loop, from its registers back to themselves
if {$corner eq "slow" && $mode eq "func" && [info exists ::env(LOOP_REGISTERS)]} {
    set loop [get_cells -quiet $::env(LOOP_REGISTERS)]
    set ends {}
    if {[llength $loop]} {
        set ends [find_timing_paths -from $loop -to $loop -path_delay max -sort_by_slack]
    }
    if {![llength $ends]} {
        item 0 "$label: no path from $::env(LOOP_REGISTERS) back to itself"
    } else {
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        item [expr {$slack >= 0}] [format "%s: accumulate loop (%d registers) worst slack %.1f ps, ending at %s" \
            $label [llength $loop] $slack [get_full_name [[lindex $ends 0] pin]]]
        report_checks -from $loop -to $loop -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    }
}

# The reset hold-offs. Each reset's fall reaches the ports and the ring's entry node through its
# synchronizers' asynchronous clear, which OpenSTA traces only when told to. The arrival counts from the pin,
# whose input delay is 0, and is judged against the SDC's 1 ns bound on the reset wires: the output ports'
# budgets would make the bound's own slack meaningless there. The synchronizers and the entry node are the
# top's; the tile's ring_rst_n port is a reset tree's output, with no synchronizer behind it.
if {$corner eq "slow" && $mode eq "func" && $::env(DESIGN_NAME) eq "bcu_top"} {
    set hold_off_bound [expr {[info exists ::env(HOLD_OFF_BOUND)] ? $::env(HOLD_OFF_BOUND) : 1000.0}]
    set ::sta_preset_clear_arcs_enabled 1
    foreach {reset groups} {
        rst_n {in_ready in_ready out_valid out_valid}
        ring_rst_n {ring_out_valid ring_out_valid "entry node valid" ring_entry.frame_valid* "entry node write gates" ring_entry.*_gate.icg/ENA}
    } {
        set ends [find_timing_paths -from [get_ports $reset] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach {name pattern} $groups {
            set count 0
            set worst ""
            foreach end $ends {
                set pin [get_full_name [$end pin]]
                if {![string match $pattern $pin]} continue
                incr count
                set arrival [sta::time_sta_ui [$end data_arrival_time]]
                if {$worst eq "" || $arrival > [lindex $worst 0]} {
                    set worst [list $arrival $pin]
                }
            }
            if {!$count} {
                item 0 "$label: no path from $reset through its synchronizer's clear to the $name"
                continue
            }
            lassign $worst arrival pin
            item [expr {$arrival <= $hold_off_bound}] [format "%s: %s hold-off, %s to the %s (%d ends), worst %.1f ps from the pin at %s (at most %.0f)" \
                $label $reset $reset $name $count $arrival $pin $hold_off_bound]
        }
    }
    set ::sta_preset_clear_arcs_enabled 0
}

end_session $report [list $corner $mode]
