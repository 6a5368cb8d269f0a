# Timing view and abstract of a routed level, for the one corner that CORNERS names

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
    error "views.tcl: load one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)

# Estimated views of an earlier stage (VIEWS_STAGE), so that the top can start before the level is routed
set stage 6_final
if {[info exists ::env(VIEWS_STAGE)]} {
    set stage $::env(VIEWS_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# Clocks without a driving cell, and no source latency in the arcs
set ::clock_tree_built [expr {$stage ni {3_place}}]
set ::env(HANDOFF_VIEWS) 1
source $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEWS_DIR)
file mkdir $views
set view $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model $view

# On-chip variation inside the view. write_timing_model leaves the derates out, and the level above derates
# only the view's arcs, not its constraints, while flat timing derates the level's own clock and data paths.
# A constraint v is made of the clock's insertion C, the data delay D and the register's check h (hold
# v = C - D + h, setup v = D - C + h), so the derate d adds d (C + D) to either. With D taken from v and the
# largest insertion of the clock for C, hold takes d (2C - v) and setup d (v + 2C), both on the safe side
# (runs/views-1.rst).
proc view_ocv {file derate tree} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    # The largest insertion delay of each clock pin
    set insertion {}
    set pin ""
    set type ""
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set type ""
        }
        regexp {timing_type : (\w+);} $line -> type
        if {$type eq "max_clock_tree_path" && [regexp {values\("([^"]+)"\)} $line -> values]} {
            foreach value [split $values ,] {
                set value [string trim $value]
                if {![dict exists $insertion $pin] || $value > [dict get $insertion $pin]} {
                    dict set insertion $pin $value
                }
            }
        }
    }
    # Before the tree the clocks are ideal, and the view's clock tree paths are not an insertion delay
    if {[dict size $insertion] == 0 && $tree} {
        error "views.tcl: no clock insertion delay in $file"
    }
    # Each scalar setup and hold constraint, by its related clock
    set out {}
    set related ""
    set type ""
    set changed 0
    foreach line $lines {
        regexp {related_pin : "([^"]+)";} $line -> related
        regexp {timing_type : (\w+);} $line -> type
        if {[regexp {^(\s*values\(")([^",]+)("\);\s*)$} $line -> head value tail]
                && [regexp {^(setup|hold)_} $type -> check]} {
            if {!$tree} {
                set clock 0.0
            } elseif {[dict exists $insertion $related]} {
                set clock [dict get $insertion $related]
            } else {
                error "views.tcl: no insertion delay for the clock $related in $file"
            }
            if {$check eq "hold"} {
                set add [expr {$derate * max(0.0, 2 * $clock - $value)}]
            } else {
                set add [expr {$derate * max(0.0, $value + 2 * $clock)}]
            }
            set line [format "%s%.5f%s" $head [expr {$value + $add}] $tail]
            incr changed
        } elseif {[regexp {^(setup|hold)_} $type] && [regexp {values\(} $line]} {
            error "views.tcl: a constraint that is not scalar in $file: [string trim $line]"
        }
        lappend out $line
    }
    set channel [open $file w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "views.tcl: on-chip variation added to $changed constraint values, insertion [expr {$tree ? $insertion : 0}]"
}
# Clock-to-output arcs at the earliest or the latest arrival. write_timing_model writes each clocked output's
# arc from the latest arrival at that pin, for hold as for setup. Within one corner the earliest arrival
# comes several ps sooner (the library's smaller pin capacitances on the early clock and data path: 7.0 ps
# on result[15] at FF without derates), and the arc's value at the port's own load also sits above the
# latest arrival (runs/views-2.rst). A Liberty view holds one arc for both checks, so the fast view, where
# hold binds at the level above, takes the earliest arrival, and the slow and typical views, where setup
# binds, take the latest. Each arc's tables keep the tool's slope along the load and are shifted so that
# the value at the load that the level's own timing sees equals that arrival, without derates, which the
# level above applies to the arc.
proc json_number {text key} {
    if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $text -> value]} {
        error "views.tcl: no $key in a path report"
    }
    return $value
}

proc output_arrival {anchor rf port} {
    # The body runs in the helper's own scope: pass the command with its values
    with_output_to_variable ::views_report [list report_checks -path_delay $anchor -${rf}_to $port -format json]
    set text $::views_report
    set arrival [json_number $text data_arrival_time]
    if {![regexp {"source_clock": "([^"]+)"} $text -> clock]} {
        error "views.tcl: no launching clock on [get_full_name $port] $rf"
    }
    # The load that the port's driver sees: the last driver pin's capacitance on the data path
    set first [string first {"source_path": [} $text]
    set last [string first {"target_clock_path"} $text]
    if {$last < 0} {
        set last [string first {"data_arrival_time"} $text]
    }
    set data [string range $text $first $last]
    set loads [regexp -all -inline {"capacitance": ([-+0-9.eE]+)} $data]
    if {$first < 0 || [llength $loads] == 0} {
        error "views.tcl: no driver load on the path to [get_full_name $port] $rf"
    }
    return [list [expr {$arrival * 1e12}] [expr {[lindex $loads end] * 1e15}] $clock]
}

proc table_value {axis values load} {
    set n [llength $axis]
    if {$n != [llength $values] || $n < 2} {
        error "views.tcl: a clock-to-output table that is not one row along the load"
    }
    set i 0
    while {$i < $n - 2 && $load > [lindex $axis [expr {$i + 1}]]} {
        incr i
    }
    set x0 [lindex $axis $i]
    set x1 [lindex $axis [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc view_clock_outputs {file anchor} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit \(1,fF\)} $text]} {
        error "views.tcl: $file is not in ps and fF"
    }
    # Arrivals without the SDC's derates, as write_timing_model times them
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set arrivals {}
    foreach port [get_ports -filter "direction == output"] {
        foreach rf {rise fall} {
            with_output_to_variable ::views_report [list report_checks -path_delay max -${rf}_to $port -format json]
            if {[string first data_arrival_time $::views_report] < 0} {
                continue
            }
            dict set arrivals [get_full_name $port] $rf [output_arrival $anchor $rf $port]
        }
    }
    set out {}
    set pin ""
    set type ""
    set related ""
    set table ""
    set axis {}
    set shifted 0
    set largest 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set type ""
        }
        regexp {related_pin : "([^"]+)";} $line -> related
        regexp {timing_type : (\w+);} $line -> type
        if {$type eq "rising_edge"} {
            if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
                set axis {}
            }
            if {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
                set axis [lmap v [split $values ,] {string trim $v}]
            }
            if {$table in {cell_rise cell_fall}
                    && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head values tail]} {
                set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
                if {![dict exists $arrivals $pin $rf]} {
                    error "views.tcl: no $anchor arrival at $pin ($rf) for its clock-to-output arc"
                }
                lassign [dict get $arrivals $pin $rf] arrival load clock
                if {$clock ne $related} {
                    error "views.tcl: $pin is launched by $clock, its arc is on $related"
                }
                set values [lmap v [split $values ,] {string trim $v}]
                set shift [expr {[table_value $axis $values $load] - $arrival}]
                set values [lmap v $values {format %.5f [expr {$v - $shift}]}]
                set line "$head[join $values ,]$tail"
                incr shifted
                if {abs($shift) > abs($largest)} {
                    set largest $shift
                }
            }
        }
        lappend out $line
    }
    # Every timed output's arc, and only those
    set timed 0
    dict for {port rfs} $arrivals {
        incr timed [dict size $rfs]
    }
    if {$shifted == 0 || $shifted != $timed} {
        error "views.tcl: $shifted clock-to-output tables shifted for $timed timed output transitions"
    }
    set channel [open $file w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "views.tcl: $shifted clock-to-output tables set to the $anchor arrival, largest shift [format %.2f $largest] ps"
}

view_clock_outputs $view [expr {$corner eq "fast" ? "min" : "max"}]
view_ocv $view 0.05 $::clock_tree_built
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
