# Global routing of the top, in place of the flow's own stage
#
# The flow's stage follows its main pass with incremental rerouting and an antenna repair. On the overflow
# that the main pass leaves here for the detailed router, the rerouting stops with GRT-0116, and with
# -allow_congestion added the stage then finds no routes to estimate (EST-0005). Antennas are repaired after
# detailed routing, and the platform has no diode cell for the repair here (GRT-0246). Slew and timing are
# repaired by the ECO stage on extracted wires. A repair in a later session on these routes would time
# unrouted wires, since read_guides gives no parasitics (GRT-0008).

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Clock balance on the global routes. Routed, the second pass's clock groups spread from 612-631 ps at the
# tree step to 585-757 ps, since about twenty clock nets detour up to eight times their estimated length
# round the spine's centre. The global routes already show the detours (8 ps of mean arrival error against
# the extracted wires, 33 ps on placement estimates), so the groups are lined up again here, before detailed
# routing, with the same balance as the ECO's. Only the new buffers move in the legalization.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]
set ::grt_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend ::grt_placed $inst
        $inst setPlacementStatus LOCKED
    }
}
# The buffers' insertion asks the detailed placer for legal sites, which crashes (SIGFPE in
# Opendp::pointOffMacro) until the placer has run once in the session. With every cell locked it moves none.
detailed_placement

# Each round measures on the global routes and inserts on placement estimates: on global routes every
# insertion routes its nets again at once, a maze route of minutes in the congested centre. The new buffers
# get their sites and routes once a round.
set ::cb_before_insert {
    global_route -start_incremental
    estimate_parasitics -placement
}
set ::cb_after_insert {
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}
source [file join [file dirname [info script]] clock_balance.tcl]
foreach inst $::grt_placed {
    $inst setPlacementStatus PLACED
}
foreach clock {clk ring_clk} {
    set means [lmap group [cb_groups $clock] {expr {[mean_arrival [lindex $group 2]] + [lindex $group 3]}}]
    puts [format "Global route %s: %d groups from %.1f to %.1f ps at SS after the balance" $clock [llength $means] \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Timing on the global routes, for the run record
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "Global route %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_check_types -max_slew -max_capacitance -max_fanout

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
