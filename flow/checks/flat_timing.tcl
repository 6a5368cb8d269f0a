# The unit timed flat: the top's netlist with every tile bound to the tile's netlist, each with its parasitics

set script [file normalize [info script]]
source [file dirname $script]/sessions.tcl

set top $::env(FLAT_TOP)
set tile $::env(FLAT_TILE)
set report $::env(CHECK_REPORT)
set tile_module bcu_tile
set tile_sdc [file join [file dirname [file dirname $script]] bcu_tile bcu_tile.sdc]

set sessions {{func slow} {func fast} {shift slow} {shift fast}}
set corner_names {slow SS fast FF}
set boundary_table "[file rootname $report]_boundary.txt"

# One session for each mode and corner
if {![info exists ::env(CHECK_SESSION)]} {
    set header "Flat timing of bcu_top from $top with every $tile_module from $tile"
    if {[file tail $top] ne "6_final" || [file tail $tile] ne "6_final"} {
        append header ", a trial on netlists that are not final"
    }
    puts $header

    # Wire capacitance of each net across a tile boundary, both levels' share, for the sessions to compare
    file mkdir [file dirname $report]
    file delete $boundary_table
    set sum_script [file join [file dirname [file dirname [file dirname $script]]] scripts boundary_caps.py]
    if {[catch {exec python3 $sum_script $top.spef $tile.spef $tile_module $boundary_table} message]} {
        regsub {\s*child process exited abnormally$} $message {} message
        item 0 "boundary capacitance from the SPEF files: [string map {\n { }} $message]"
    } else {
        puts $message
    }

    run_sessions $::env(OPENSTA_EXE) $script $report $sessions 7200
    conclude $report $header "flat timing"
}

lassign $::env(CHECK_SESSION) mode corner
set label "$mode at [dict get $corner_names $corner]"
puts "Session $label"

foreach netlist [list $tile.v $top.v] {
    if {![file exists $netlist]} {
        item 0 "$label: netlist $netlist is missing"
        end_session $report [list $mode $corner]
    }
}

# Standard cells and SRAM. The tile's timing views give way to its netlist.
foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match ${tile_module}_* [file tail $file]]} continue
    read_liberty $file
}
read_verilog $tile.v
read_verilog $top.v
link_design bcu_top

set tiles [get_cells -filter "ref_name == $tile_module" *]
item [expr {[llength $tiles] > 0}] \
    "$label: [llength $tiles] copies of $tile_module bound to its netlist, [sta::network_leaf_instance_count] cells in all"

# Parasitics: the top's, and the tile's for each copy. OpenSTA adds a copy's port net to the parasitics of
# the top's net on the other side of the pin, joined at the pin's node, so the top is read first: reading
# it later replaces the top's nets, tile parts and all. Nothing may be timed between the reads either,
# since a copy's read leaves a driver's reduced model as the top alone made it.
set missing {}
if {[file exists $top.spef]} {
    read_spef $top.spef
} else {
    lappend missing $top.spef
}
# A coupling capacitor on a copy's port node is dropped unless kept, because that node belongs to the
# top's net and not to the D_NET that names it
if {[file exists $tile.spef]} {
    foreach instance $tiles {
        read_spef -keep_capacitive_coupling -path [get_full_name $instance] $tile.spef
    }
} else {
    lappend missing $tile.spef
}
if {[llength $missing]} {
    item 0 "$label: no parasitics, [join $missing { and }] missing"
} else {
    item 1 "$label: parasitics from [file tail $top.spef] and, for each copy, [file tail $tile.spef]"
}

# Every loaded net has parasitics. A copy that its -path misses is left unannotated with a warning only.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set bare {}
set unloaded 0
set unread {}
set partial ""
foreach line [split [string trim $annotation \n] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partial]} continue
    if {$partial ne "" && [regexp {^  \S+$} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} {
        lappend unread $line
        continue
    }
    if {$partial ne ""} {
        lappend bare $name
        continue
    }
    set pin [sta::find_pin [string map {\\ {}} $name]]
    if {$pin eq "NULL"} {
        lappend bare $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
        incr unloaded
    } else {
        lappend bare $name
    }
}
if {[llength $unread]} {
    item 0 "$label: unread lines in the annotation report: [join [lrange $unread 0 2] {; }]"
}
item [expr {![llength $bare]}] "$label: [llength $bare] loaded nets without parasitics[expr {[llength $bare] ? " ([join [lrange $bare 0 4] {, }])" : ""}], $unloaded drivers without a load left out"

# Constraints of the top in this mode. The tree is built from the clock tree stage on.
if {![regexp {^([1-6])_} [file tail $top] -> stage]} {
    error "flat timing: no stage number in $top"
}
set tree [expr {$stage >= 4}]
set ::clock_tree_built $tree
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)

# The tile's own exceptions, for every copy. Its constraints are read in a sandbox at the copy's scope,
# where the exceptions apply and the clocks, port delays, drivers, loads, derates and case analysis are left
# out, since in flat timing the top's constraints set those. Any other command stops the check.
proc ignore {args} {
    return {}
}

# OpenSTA reads the text of each calling frame as a list, so the call is put together before it is made
proc tile_exception {command args} {
    incr ::tile_exceptions
    set call [linsert $args 0 $command]
    eval $call
}

# A tile port is a pin of its copy
proc tile_ports {instance patterns} {
    set found {}
    foreach pin [get_pins -of_objects $instance] {
        foreach pattern $patterns {
            if {[string match $pattern [get_name $pin]]} {
                lappend found $pin
            }
        }
    }
    return $found
}

proc clock_words {clock} {
    return [list -clock $clock]
}

set channel [open $tile_sdc]
set tile_constraints [read $channel]
close $channel
# Each copy in its own sandbox
set tile_exceptions 0
set refused ""
foreach instance $tiles {
    current_instance $instance
    set sandbox [interp create]
    foreach command {get_cells get_pins get_nets get_clocks} {
        interp alias $sandbox $command {} $command
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
        interp alias $sandbox $command {} tile_exception $command
    }
    foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
                     set_input_delay set_output_delay all_inputs all_outputs source} {
        interp alias $sandbox $command {} ignore
    }
    interp alias $sandbox get_ports {} tile_ports $instance
    interp alias $sandbox at_mean_arrival {} clock_words
    if {[catch {$sandbox eval $tile_constraints} message]} {
        set refused $message
    }
    interp delete $sandbox
    if {$refused ne ""} break
}
current_instance
if {$refused ne ""} {
    item 0 "$label: the tile's constraints could not be read for its copies: $refused"
} else {
    item [expr {$tile_exceptions > 0}] "$label: $tile_exceptions exceptions of the tile's constraints applied over [llength $tiles] copies"
}

if {$mode eq "shift"} {
    puts "Shift mode: constant 1 on [shift_case_on_flops] scan enables, clock gates free"
}
if {$tree} {
    set_propagated_clock [all_clocks]
}

# Each net across a tile boundary carries both levels' wire, joined to its driver. The driver's reduced
# model holds only what it reaches through resistors, so a part that is missing or left unjoined shows as
# a shortfall of wire or as a load without an Elmore delay. This comes after the constraints, since a
# model once reduced is kept and would miss the loads that they set on ports.
set expected {}
if {[catch {open $boundary_table} channel]} {
    item 0 "$label: no boundary capacitance to compare with ($channel)"
} else {
    set unread {}
    foreach line [split [string trim [read $channel] \n] \n] {
        set fields [split $line " "]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 1]]} {
            lappend unread $line
            continue
        }
        dict set expected [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    if {[llength $unread] || ![dict size $expected]} {
        item 0 "$label: unread lines in $boundary_table: [join [lrange $unread 0 2] {; }]"
    }
}
if {[dict size $expected]} {
    set scene [sta::cmd_scene]
    set pin_count 0
    set unconnected 0
    set checked {}
    set off {}
    set worst 0.0
    foreach instance $tiles {
        foreach pin [get_pins -of_objects $instance] {
            incr pin_count
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} {
                incr unconnected
                continue
            }
            set name [string map {\\ {}} [get_full_name $net]]
            if {[dict exists $checked $name]} continue
            dict set checked $name 1
            if {![dict exists $expected $name]} {
                lappend off "$name (no D_NET in the top's SPEF)"
                continue
            }
            set drivers [sta::net_driver_pins $net]
            if {[llength $drivers] != 1} {
                lappend off "$name ([llength $drivers] drivers)"
                continue
            }
            set driver [lindex $drivers 0]
            lassign [dict get $expected $name] total top_share tile_share copies
            set wire [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
            set difference [expr {abs($wire - $total)}]
            set worst [expr {max($worst, $difference)}]
            if {$difference > 0.001} {
                lappend off [format "%s (%.4f fF, against %.4f fF of the top and %.4f fF of %d tile pins)" \
                    $name $wire $top_share $tile_share $copies]
                continue
            }
            foreach load [sta::net_load_pins $net] {
                if {[sta::find_elmore $driver $load rise max] <= 0.0} {
                    lappend off "$name (load [get_full_name $load] not joined to [get_full_name $driver])"
                    break
                }
            }
        }
    }
    foreach name [dict keys $expected] {
        if {![dict exists $checked $name]} {
            lappend off "$name (in the top's SPEF, on no tile pin here)"
        }
    }
    item [expr {![llength $off]}] [format "%s: %d of %d nets across a tile boundary (%d pins, %d unconnected) carry the wire of both SPEFs to 0.001 fF and reach every load, largest difference %.4f fF%s" \
        $label [expr {[dict size $checked] - [llength $off]}] [dict size $checked] $pin_count $unconnected $worst \
        [expr {[llength $off] ? ", apart from [join [lrange $off 0 4] {, }]" : ""}]]
}

# Setup and hold over the whole unit. With no path timed at all, OpenSTA gives a slack of 1e30.
foreach {side word} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    if {$worst > 1e20} {
        item 0 "$label: no $word path is timed"
        continue
    }
    item [expr {$worst >= 0}] [format "%s: %s WNS %.1f ps, TNS %.1f ps" $label $word $worst $total]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}

# The ten worst paths through a tile's pins
set boundary [get_pins -of_objects $tiles]
foreach {side word} {max setup min hold} {
    set ends {}
    foreach end [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        lappend ends [list [$end slack] $end]
    }
    set ends [lmap entry [lrange [lsort -real -index 0 $ends] 0 9] {lindex $entry 1}]
    if {![llength $ends]} {
        item 0 "$label: no $word path crosses a tile boundary"
        continue
    }
    item 1 "$label: the [llength $ends] worst $word paths across a tile boundary"
    foreach end $ends {
        set pins [lreverse [[$end path] pins]]
        set start [lindex $pins 0]
        foreach pin $pins {
            if {[get_property $pin is_register_clock]} {
                set start $pin
                break
            }
        }
        detail [format "%8.1f ps  %s to %s" [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
    }
    sta::report_path_ends $ends
}

# Each copy's accumulate loop at SS, from its registers back to themselves (LOOP_REGISTERS of the tile's
# configuration). In the shift mode the scan enable selects the scan input, so the loop's D pins may not be
# timed there, and the line then says so.
if {$corner eq "slow"} {
    set loop_pattern accumulate.accumulator*
    set worst_loop {}
    foreach instance $tiles {
        set copy [get_full_name $instance]
        current_instance $instance
        set loop [get_cells -quiet $loop_pattern]
        current_instance
        if {![llength $loop]} {
            item 0 "$label: copy $copy has no register named $loop_pattern"
            continue
        }
        set ends [find_timing_paths -from $loop -to $loop -path_delay max -sort_by_slack]
        if {![llength $ends]} {
            if {$mode eq "shift"} {
                item 1 "$label: copy $copy, accumulate loop ([llength $loop] registers) not timed, since the scan enable selects the scan input"
            } else {
                item 0 "$label: copy $copy, no path from its accumulate loop back to itself"
            }
            continue
        }
        set end [lindex $ends 0]
        set slack [sta::time_sta_ui [$end slack]]
        item [expr {$slack >= 0}] [format "%s: copy %s, accumulate loop (%d registers) worst slack %.1f ps, ending at %s" \
            $label $copy [llength $loop] $slack [get_full_name [$end pin]]]
        if {![llength $worst_loop] || $slack < [lindex $worst_loop 0]} {
            set worst_loop [list $slack $loop]
        }
    }
    if {[llength $worst_loop]} {
        puts "Worst accumulate loop path of all copies, $label:"
        report_checks -from [lindex $worst_loop 1] -to [lindex $worst_loop 1] -path_delay max \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    }
}

# SLVT share of each copy's standard cells and of the top's own, from the flat netlist, with the macros and
# the physical-only cells left out as the final check leaves them out (taps, fill, decaps)
if {$corner eq "slow" && $mode eq "func"} {
    set skipped [list $tile_module fakeram* TAPCELL* FILLER* DECAP*]
    set in_tiles 0
    set slvt_in_tiles 0
    foreach instance [concat $tiles [list {}]] {
        if {$instance eq ""} {
            set cells [get_cells -hierarchical *]
            set copy "top, outside the tiles"
        } else {
            current_instance $instance
            set cells [get_cells -hierarchical *]
            current_instance
            set copy "copy [get_full_name $instance]"
        }
        set count 0
        set slvt 0
        foreach cell $cells {
            set ref [get_property $cell ref_name]
            set skip 0
            foreach pattern $skipped {
                if {[string match $pattern $ref]} {
                    set skip 1
                }
            }
            if {$skip} continue
            incr count
            if {[string match *_ASAP7_75t_SL $ref]} {
                incr slvt
            }
        }
        # The whole unit's count less the copies' is the top's own
        if {$instance eq ""} {
            set count [expr {$count - $in_tiles}]
            set slvt [expr {$slvt - $slvt_in_tiles}]
        } else {
            incr in_tiles $count
            incr slvt_in_tiles $slvt
        }
        set share [expr {$count ? 100.0 * $slvt / $count : 100.0}]
        item [expr {$count > 0 && $share <= 25.0}] \
            [format "%s: %s, SLVT share %d of %d standard cells, %.1f%% (at most 25%%)" $label $copy $slvt $count $share]
    }
}

end_session $report [list $mode $corner]
