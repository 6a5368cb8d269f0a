# Last slew misses of the routed top, mended without routing: the driver of each pin still over its aim
# on the extraction takes the SLVT flavour of its cell, which has the same footprint and pins, so the wires
# stay as they are. The fifth ECO round left two pins 0.5 and 3.4 ps over the 320 ps limit at SS, on
# wires that its repair had timed on estimates (runs/bcu_top-route-8.rst).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)

# The extraction comes from extract.tcl, in a session of its own, since extracting here would drop the
# router's patches from the database that this script writes (11 M2 shapes were missing from the GDS of its
# first version)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_extract.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)

proc slew_report {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "slew_vt %s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over the slew limit" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::max_slew_violation_count]]
  }
}
slew_report

# The pins over the aim, read with the limit lowered for the report alone
set slew_limit 320.0
set slew_aim [expr {0.98 * $slew_limit}]
# A design-wide limit binds the ports too, which Liberty leaves free, so it is lifted again afterwards
set_max_transition $slew_aim [current_design]
with_output_to_variable report {
  report_check_types -max_slew -violators
}
set_max_transition 1e6 [current_design]

set block [ord::get_db_block]
set swapped {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts "slew_vt: $name ($slew ps) is a port, left as it is"
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if {[dict exists $swapped [$inst getName]]} {
    continue
  }
  if {![regsub {_L$} $master {_SL} flavour]} {
    error "slew_vt: $name ($slew ps) is driven by [$inst getName] ($master), which has no faster flavour"
  }
  set new [[ord::get_db] findMaster $flavour]
  if {$new eq "NULL"} {
    error "slew_vt: no master $flavour for [$inst getName]"
  }
  $inst swapMaster $new
  dict set swapped [$inst getName] "$master to $flavour, for $name at $slew ps"
  puts "slew_vt: [$inst getName] $master to $flavour, for $name at $slew ps"
}
slew_report

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0 || [sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0} {
    error "slew_vt: the swaps leave a timing miss at $corner"
  }
}
if {[sta::max_slew_violation_count] > 0} {
  error "slew_vt: [sta::max_slew_violation_count] pins are still over the slew limit"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
