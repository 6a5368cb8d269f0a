# Lagan-BCU top constraints (ps, fF)

# Sign-off names the mode. The flow times the functional clocks with scan_en and test_mode left free, so that
# the shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "bcu_top.sdc: unknown mode $mode"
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

# The SRAM has a typical view only, so its own delays take twice the derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Functional mode: scan shift is off and the reset synchronizers are in use
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: every flop shifts, every clock gate is open and the reset synchronizers are bypassed
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# The flow: scan_en and test_mode are static in both modes, so paths from them are not timed, while the
# shift paths through the scan inputs are
if {$mode eq "flow"} {
    set_false_path -from [get_ports {scan_en test_mode}]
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
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# In shift mode every port has 40% of the 10 ns period outside
set shift_budget [expr {0.4 * $core_period}]

# Input stream
set stream [expr {$mode eq "shift" ? $shift_budget : 400}]
set stream_inputs [get_ports {in_valid in_data* in_const in_addr*}]
set_input_delay {*}$core -max $stream $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Output stream
set stream [expr {$mode eq "shift" ? $shift_budget : 450}]
set_input_delay {*}$core -max $stream [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max $stream [get_ports {out_valid out_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data*}]

# Control ring
set ring_budget [expr {$mode eq "shift" ? $shift_budget : 5000}]
set_input_delay {*}$ring -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Resets, timed as inputs in shift mode, where test_mode passes them straight to the reset trees, and from
# the clocks' edge at the pins in the functional mode, where they only assert the synchronizers and their
# bound below counts from the pins. The flow times them as shift mode does, so that its hold repair pads the
# synchronizers' removal, which only shift mode checks: left to the functional timing, it missed by 40.3 ps
# at SS (runs/bcu_top-signoff-3.txt).
set core_reset [expr {$mode eq "shift" ? $shift_budget : 0}]
set ring_reset [expr {$mode eq "shift" ? $shift_budget : 0}]
set core_reset_clock [expr {$mode eq "func" ? [list -clock clk] : $core}]
set ring_reset_clock [expr {$mode eq "func" ? [list -clock ring_clk] : $ring}]
set_input_delay {*}$core -max $core_reset [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
set_input_delay {*}$core_reset_clock -max $core_reset [get_ports rst_n]
set_input_delay {*}$core_reset_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_reset_clock -max $ring_reset [get_ports ring_rst_n]
set_input_delay {*}$ring_reset_clock -min 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n assert asynchronously at their reset synchronizers, whose release is synchronous, so
# they have no hold requirement. In the functional mode a bound keeps the wires from the pins short. The bound
# counts from the pins: counted from the mean clock arrival, as first written, it left the wires about 350 ps
# of the 1000, and less as the clock's latency grew. The flow bounds only the wires
# to the synchronizers' reset pins, so that its repair buffers them: with test_mode free, a bound from the
# ports would also reach the test-mode bypass to the ports that close in reset, whose output budgets it
# cannot meet and which only shift mode uses. Left out of the flow, the bound missed by 99.9 ps at SS
# (runs/bcu_top-signoff-1.txt).
# In the flow the delays count from the mean arrival, whose latency stays in the arrival under
# -ignore_clock_latency, so the bound adds it back.
if {$mode eq "func"} {
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} elseif {$mode eq "flow"} {
    set_max_delay [expr {1000 + [mean_clock_arrival clk slow]}] -ignore_clock_latency -from [get_ports rst_n] \
        -to [get_pins -hierarchical *_reset_sync/*/RESETN]
    set_max_delay [expr {1000 + [mean_clock_arrival ring_clk slow]}] -ignore_clock_latency -from [get_ports ring_rst_n] \
        -to [get_pins -hierarchical *_reset_sync/*/RESETN]
}

# Scan: chains 0 to 9 on the core clock and 10, 11 on the ring clock, then each tile's four chains, two on
# each clock. Outside shift mode the scan ports keep 10% of the period.
set scan_share [expr {$mode eq "shift" ? 0.4 : 0.1}]
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < 10 || ($chain >= 12 && ($chain - 12) % 4 < 2)} {
        set clock $core
        set period $core_period
    } else {
        set clock $ring
        set period $ring_period
    }
    set_input_delay {*}$clock -max [expr {$scan_share * $period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max [expr {$scan_share * $period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Synchronizers. Each carries a level that is held until the far side has answered, so only the delay to
# the first stage is bounded, to one core cycle.
set run_stage [get_cells run_synchronizer.sync_stage1*]
set ack_stage [get_cells ack_synchronizer.sync_stage1*]
set const_error_stage [get_cells const_error_synchronizer.sync_stage1*]

# CTRL.run from the ring into the core, held until the core's acknowledge follows it
set_max_delay 1000 -ignore_clock_latency -to $run_stage
set_false_path -hold -to $run_stage

# The core's acknowledge into the ring, held until run changes again
set_max_delay 1000 -ignore_clock_latency -to $ack_stage
set_false_path -hold -to $ack_stage

# STATUS.const_error into the ring, held until the core sees run rise
set_max_delay 1000 -ignore_clock_latency -to $const_error_stage
set_false_path -hold -to $const_error_stage

# Configuration into the core. The flow's scan swap replaces the registers named here, and OpenSTA then
# drops them from the exceptions, so the flow bounds the crossing from the ring clock as a whole. Sign-off's
# modes name the registers.
if {$mode eq "flow"} {
    set configuration [get_clocks ring_clk]
} else {
    set configuration [get_cells -filter "ref_name !~ ICG*" {ring_entry.recip* ring_entry.last_limb* ring_entry.constant_set*}]
}

# RECIP and JOB are written on the ring clock only while run and the core's acknowledge are both low, and the
# core reads them only after run has passed its synchronizer, so they are static for the core. The bound of
# two core cycles keeps these paths short without timing them against an unrelated clock.
set_max_delay 2000 -ignore_clock_latency -from $configuration -to [get_clocks clk]
set_false_path -hold -from $configuration -to [get_clocks clk]
