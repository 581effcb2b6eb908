set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# CASE ANALYSIS
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en at its mode's value, 0 in func and 1 in shift.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that shift paths get their hold repair in the same runs as
  # the functional ones. scan_en settles for a whole shift period before the edge that uses it,
  # so it gets the ten core cycles of that period. The scan shift simulation fails on any clock
  # edge that comes less than a shift period after a scan_en change.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Its hold check stays on the launch edge.
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing models are written with an undriven clk, because write_timing_model adds the driver's
# delay to every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# Both SRAMs have a typical view only, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# PORT BUDGETS
# Every input is captured at the slice edge, and every output leaves from a macro read path.
# Shift mode gives each port 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set input_budget [expr {0.4 * $period}]
  set output_budget [expr {0.4 * $period}]
} else {
  set input_budget 600
  set output_budget 350
}

# LINE OPERATIONS, STORE BEATS, FILLS AND RETURN READS
set spine_inputs [get_ports {rst_n op_* st_* fill_* rd_*}]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# RETURN AND EVICT QUARTERS
set spine_outputs [get_ports {ld_data ev_data}]
set_output_delay {*}$outside -max $output_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# SCAN
set test_inputs [get_ports {scan_en scan_in test_mode}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
