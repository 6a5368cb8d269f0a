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
view_ocv $view 0.05 $::clock_tree_built
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
