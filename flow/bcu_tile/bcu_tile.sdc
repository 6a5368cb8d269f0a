# Lagan-BCU tile constraints (ps, fF)

# Sign-off names the mode. The flow times the functional clocks with scan_en left free, so that the
# shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "bcu_tile.sdc: unknown mode $mode"
}

# Core clock
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode: scan shift is off
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: every flop shifts and every clock gate is open
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# The flow: scan_en is static in both modes, so paths from it are not timed, while the shift paths through
# the scan inputs are
if {$mode eq "flow"} {
    set_false_path -from [get_ports scan_en]
}

# Drivers and loads. The hand-off views leave the inputs undriven and unloaded, because write_timing_model
# counts a port's driving cell into the arcs that start there (a clock's into every arc, a data input's into
# its setup and hold constraints) and adds an input's load to its pin capacitance (runs/views-1.rst).
if {![info exists ::env(HANDOFF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
    set_load 5 [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every tile pin is registered on both sides, and the tile's own side may use 40% of the period
set core_budget [expr {0.6 * $core_period}]
set ring_budget [expr {0.6 * $ring_period}]

# Core interface. Each core input comes straight from a spine register beside the tile, clocked by the top's
# tree, which is balanced to this tile's insertion delay. The fastest such register (SDFHx1 in SLVT at FF,
# early derate) takes 25 ps from its clock to the pin. We assume 19 ps and keep 6 ps for flat timing, where
# hold inside a block came out 4 to 6 ps worse than in the block alone.
set core [at_mean_arrival clk]
set core_inputs [get_ports {term_* v_value* v_valid stall rst_n}]
set core_hold 19
set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min $core_hold $core_inputs
set_output_delay {*}$core -max $core_budget [get_ports result*]
set_output_delay {*}$core -min 0 [get_ports result*]

# Ring interface
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains 0 and 1 on the core clock, 2 and 3 on the ring clock
set core_scan [get_ports {scan_en scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max $core_budget $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max $core_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$ring -max $ring_budget [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[2] scan_out[3]}]

# Configuration into the core. The flow's scan swap replaces the registers named here, and OpenSTA then
# drops them from the exceptions, so the flow bounds the crossing from the ring clock as a whole. In the tile
# the configuration is the only path from the ring clock into the core, and sign-off's modes name it.
if {$mode eq "flow"} {
    set configuration [get_clocks ring_clk]
} else {
    set configuration [get_cells -filter "ref_name !~ ICG*" {ring_node.modulus* ring_node.mu_* ring_node.correction_word*}]
}

# MODULUS, MU and CORR are written on the ring clock only while run and the core's acknowledge are both low,
# and the core reads them only after run has passed its two-flop synchronizer, so they are static for the core.
# The bound of two core cycles keeps these paths short without timing them against an unrelated clock.
set_max_delay 2000 -ignore_clock_latency -from $configuration -to [get_clocks clk]
set_false_path -hold -from $configuration -to [get_clocks clk]
