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
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
