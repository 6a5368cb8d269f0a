# Timing view and abstract of a routed level, for the one corner that CORNERS names

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
    error "views.tcl: load one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Clocks without a driving cell, and no source latency in the arcs
set ::clock_tree_built 1
set ::env(HANDOFF_VIEWS) 1
source $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
