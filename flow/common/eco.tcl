# Last timing violations of a routed level, timed on its extracted parasitics and repaired in place

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# ECO_RESUME = 1 picks a round up from its routed database (written below, before the final checks), as the
# whole round goes on from it: its unrouted nets, fill and checks, the database and a new extraction
set stem [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_route"}]
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
if {$resume} {
    read_db $::env(RESULTS_DIR)/${stem}_routed.odb
} else {
    read_db $::env(RESULTS_DIR)/5_4_extract.odb
}
source $::env(LAYER_PARASITICS_FILE)

# One rule set serves both corners, but each corner must read it, or the fast one keeps estimated wires
proc eco_read_spef {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_extract.spef
    }
}
# The extraction does not match a resumed round's database, which is timed once extracted again
if {!$resume} {
    eco_read_spef
}

# The constraints as sign-off reads them, with the port budgets from the routed tree's mean arrival. The
# flow has unset SDC_FILE by now, so the level's SDC comes as ECO_SDC.
set ::clock_tree_built 1
source $::env(ECO_SDC)

proc eco_report {} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

eco_report

# The net of a pin named instance/pin as the database and the router spell it
proc eco_pin_net {pin_name} {
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO: no instance for the pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: no net on the pin $pin_name"
    }
    return [$iterm getNet]
}

# Nets of two pins or more without wires, as design_is_routed counts them, each named with its pins in the log
proc eco_unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net isConnectedByAbutment]
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        puts "ECO: net [$net getName] ([$net getSigType]) has no wires: $pins"
        lappend nets $net
    }
    return $nets
}

# A net made anew under its own name, with its pins, type and dont_touch
proc eco_recreate_net {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set copy [odb::dbNet_create $block "${name}_eco_copy"]
    $copy setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $copy
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $copy
    }
    set dont_touch [$net isDoNotTouch]
    odb::dbNet_destroy $net
    $copy rename $name
    $copy setDoNotTouch $dont_touch
    return $copy
}

# The nets named in a router's marker report (srcs: net:NAME), supply nets left out, and the markers' count
proc eco_marker_nets {report} {
    set nets {}
    set markers 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [split [string trim $sources]] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set nets $name $net
        }
    }
    close $channel
    return [list $markers [dict values $nets]]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# A round with ECO_REPAIR_DESIGN = 1 repairs slew, capacitance and fanout first, on the extracted wires
set repair_design [expr {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)}]
set repair [expr {$resume || $repair_design || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin
    || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin}]

if {$repair && !$resume} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # Repair, then legalize the new and resized cells only
    remove_fillers
    # Before the estimates below: connecting a pin again once they exist leaves their state inconsistent
    # (EST-0104, in the third pass's second try)
    # A level's edits of the database ahead of the incremental global routing, such as the top's update of the
    # tile's abstract; the nets that it lists in ::eco_abstract_nets are routed again from global routing
    set ::eco_abstract_nets {}
    if {[info exists ::env(ECO_PRE_GRT_TCL)] && $::env(ECO_PRE_GRT_TCL) ne ""} {
        source $::env(ECO_PRE_GRT_TCL)
    }
    global_route -start_incremental
    # Each listed net loses its wires and has one pin connected again, which marks it for the incremental
    # global routing: its old guides ran where the router may no longer go
    foreach name $::eco_abstract_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: no net $name to route again"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            set dont_touch [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $net setDoNotTouch $dont_touch
        }
    }
    # Placement estimates, then the extracted parasitics over them again: the nets that the repair makes or
    # changes are then timed on estimated wires. With the SPEF alone they fell back to wire load models
    # (EST-0027), that is to no wire, and the first ECO round of the top strung hold buffers on long wires whose
    # load it did not see (runs/bcu_top-route-3.rst). Slack reads the same before and after the estimate. The
    # fillers go first, since removing them after the estimate leaves its state inconsistent (EST-0104).
    # A round can time the wires that it makes or changes at one corner on a resistance of its own per um of
    # estimate, for routed wires that are more resistive than the level's fit (ECO_SIGNAL_WIRE_RC: corner,
    # resistance and capacitance per um). The setup corner takes it, so that the fast corner's hold is not
    # timed on slower wires than the fit's. The extracted wires are read over the estimates as before.
    if {[info exists ::env(ECO_SIGNAL_WIRE_RC)] && $::env(ECO_SIGNAL_WIRE_RC) ne ""} {
        lassign $::env(ECO_SIGNAL_WIRE_RC) corner resistance capacitance
        set_wire_rc -signal -corner $corner -resistance $resistance -capacitance $capacitance
        puts "ECO: signal wires estimated at $resistance per um and $capacitance per um at corner $corner"
    }
    estimate_parasitics -placement
    eco_read_spef
    puts "ECO: placement estimates under the extracted parasitics"
    eco_report
    set_dont_use $::env(DONT_USE_CELLS)
    # A level's own edits ahead of the repair, such as the top's clock balance; the nets that they change are
    # listed in ::eco_touched_nets
    set ::eco_touched_nets {}
    if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
        source $::env(ECO_PRE_REPAIR_TCL)
        # The clock's mean arrival moves with such edits, and the port budgets follow it
        source $::env(ECO_SDC)
        puts "ECO: after [file tail $::env(ECO_PRE_REPAIR_TCL)], with the constraints read again"
        eco_report
    }
    if {$repair_design} {
        repair_design_helper
        puts "ECO: after repair_design"
        eco_report
    }
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # A buffer that the repair put over a macro can lie further from a free site than the legaliser's default
    # reach (DPL-0036 on one repair_design buffer in the top's second round), so a failure is retried once
    # with a reach of 110 by 60 um, more than half of a tile's outline
    if {[catch {detailed_placement} message]} {
        puts "ECO: detailed placement failed ($message); legalising again with a wider reach"
        detailed_placement -max_displacement {110 60}
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The router keeps the wires it finds, so the nets of resized or moved cells lose theirs. The resizer has
    # already taken them off the nets that it split for its buffers.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    # Pins on which an earlier attempt's routing stopped (DRT-1231), named as instance/pin as the router's
    # message gives them: their nets are routed again from the start too
    if {[info exists ::env(ECO_REROUTE_PINS)]} {
        # Names as the database spells them, with escaped brackets, so the list is split on spaces only
        foreach pin_name [split [string trim $::env(ECO_REROUTE_PINS)]] {
            set net [eco_pin_net $pin_name]
            puts "ECO: net [$net getName] of $pin_name is routed again"
            lappend ::eco_touched_nets [$net getName]
        }
    }
    foreach name $::eco_touched_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            dict set changed $name $net
        }
    }
    dict for {name net} $changed {
        odb::dbWire_destroy [$net getWire]
    }
    set open 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    puts "ECO: $open nets to route again, [dict size $changed] of them around resized or moved cells"
    global_route -end_incremental -allow_congestion

    # The repaired, unrouted database, for looking into a routing failure
    set stem [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_route"}]
    orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb

    # The router can stop on a pin of an untouched net that has lost its access point (DRT-1231, after 85
    # minutes in the top's first try). That net then loses its wires as well, and the routing runs again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1} message]} {
            break
        }
        # The error's text goes to the log only: the newest ECO log names the pin
        set pin_name ""
        set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
            [glob -nocomplain $::env(LOG_DIR)/5_4_eco*.log]]
        if {[llength $logs] > 0} {
            set channel [open [lindex $logs end]]
            foreach line [split [read $channel] \n] {
                regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
            }
            close $channel
        }
        if {$attempt >= 3 || $pin_name eq ""} {
            error "ECO: detailed routing failed: $message"
        }
        set net [eco_pin_net $pin_name]
        puts "ECO: routing attempt $attempt stopped on $pin_name; net [$net getName] loses its wires and routing runs again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # Nets that the router left without wires. The second round's fourth try of the top routed clean and then
    # stopped on unrouted nets without naming them or writing its database, so the routed database is kept
    # for looking into them, and they are named here and routed once more from global routing.
    orfs_write_db $::env(RESULTS_DIR)/${stem}_routed.odb
}
# The marker report of the last detailed routing: this session's, or on a resumed round the one that the
# routed database came with
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {$repair} {
    # The unrouted nets of the second round were the clock-pin slew repair's new leaf nets, made before the
    # incremental global routing started, which then left them out even once a pin was connected again. Made
    # anew after its start, under the same name, a net gets its guides.
    set unrouted [eco_unrouted_nets]
    if {[llength $unrouted] > 0} {
        global_route -start_incremental
        foreach net $unrouted {
            eco_recreate_net $net
        }
        global_route -end_incremental -allow_congestion
        set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_unrouted.rpt
        detailed_route -output_drc $drc_report -verbose 1
        if {[llength [eco_unrouted_nets]] > 0} {
            error "ECO: [llength [eco_unrouted_nets]] nets are still unrouted"
        }
    }
    # Markers that the router left. The top's second round ended at 288 markers (231 shorts, most on M2),
    # unchanged through its last 60 iterations, after two restarts on pins without access points
    # (runs/make_signoff-3.rst). The nets in them lose their wires and are routed again from incremental
    # global routing, up to twice; markers left after that stop the round.
    for {set pass 1} {1} {incr pass} {
        if {![file exists $drc_report]} {
            error "ECO: no marker report $drc_report of the last detailed routing"
        }
        lassign [eco_marker_nets $drc_report] markers nets
        if {$markers == 0} {
            puts "ECO: no marker left by the detailed routing ([file tail $drc_report])"
            break
        }
        if {$pass > 2 || [llength $nets] == 0} {
            error "ECO: $markers markers left by the detailed routing ([file tail $drc_report])"
        }
        puts "ECO: $markers markers left by the detailed routing ([file tail $drc_report]) on [llength $nets] signal nets, which are routed again"
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            # Either end can be dont_touch, as the static trees' repeaters are (ODB-0370 on disconnecting)
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                set inst [$iterm getInst]
                set dont_touch [list [$net isDoNotTouch] [$inst isDoNotTouch]]
                $net setDoNotTouch 0
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $net setDoNotTouch [lindex $dont_touch 0]
                $inst setDoNotTouch [lindex $dont_touch 1]
            }
        }
        global_route -end_incremental -allow_congestion
        set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_markers$pass.rpt
        detailed_route -output_drc $drc_report -verbose 1
        orfs_write_db $::env(RESULTS_DIR)/${stem}_routed.odb
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    if {![design_is_routed -verbose]} {
        error "ECO: the design has unrouted nets"
    }
}

# Verilog has one name space for nets and instances, so a net named like an instance takes a suffix
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        puts "ECO: net $name renamed, since an instance has its name"
    }
}

# A level with two rounds names the first one's database
set output 5_route
if {[info exists ::env(ECO_OUTPUT)]} {
    set output $::env(ECO_OUTPUT)
}
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc

# Slack after the repair, from a new extraction once the database is written
if {$repair} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
    eco_report
}

# Worst paths left, for the run record
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
