# Constraints of one mode (HANDOFF_MODE) of a routed level, as sign-off reads them, written out for the
# hand-off. The level's SDC computes its port budgets from the routed tree's mean clock arrival, so the final
# database and its parasitics are loaded, at the slow corner that the budgets count from, and the numbers it
# computes are what write_sdc gives.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$::env(CORNERS) ne "slow"} {
    error "mode_sdc.tcl: load the slow corner alone, not $::env(CORNERS)"
}
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
    error "mode_sdc.tcl: HANDOFF_MODE is func or shift, not $mode"
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(VIEWS_SDC)

file mkdir $::env(VIEWS_DIR)
write_sdc -no_timestamp -digits 3 $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
puts "mode_sdc: wrote $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc"
