set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# Sign-off holds scan_en at its mode's value, 0 in func and 1 in shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that shift paths get their hold repair in the same runs as
  # the functional ones. The tester changes scan_en only between shift and capture and holds it
  # for a whole shift period before the edge that uses it, so it gets the ten core cycles of that
  # period, as in the slice. The scan shift simulation fails on any clock edge that comes less
  # than a shift period after a scan_en change.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Its hold check stays on the launch edge.
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # scan_en is timed on clk, so its paths into the pclk registers fall under the one-period bound
  # of the clock crossings below, which overrides the multicycle. They get the same shift period.
  set_max_delay [expr {10 * $clk_period}] -from [get_ports scan_en] -to [get_clocks pclk]
}
# test_mode only keeps the reset synchronizer clears off during scan.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing models are written with undriven clocks, because write_timing_model adds the driver's
# delay to every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The tag SRAM has a typical view only, so its own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# PORT BUDGETS
# Every port takes 40% of its clock period in shift mode.
proc port_budget {func_delay period} {
  global mode
  if {$mode eq "shift"} {
    return [expr {0.4 * $period}]
  }
  return $func_delay
}

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ISSUE
set issue_inputs [get_ports {iss_valid iss_store iss_size* iss_tag* iss_mask* iss_base* iss_offset* iss_data*}]
set issue_delay [port_budget 400 $clk_period]
set_input_delay {*}$clk_outside -max $issue_delay $issue_inputs
set_input_delay {*}$clk_outside -min 0 $issue_inputs
set_output_delay {*}$clk_outside -max $issue_delay [get_ports iss_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports iss_ready]

# RETURN
set return_outputs [get_ports {ret_valid ret_tag* ret_beat* ret_last ret_data*}]
set return_delay [port_budget 500 $clk_period]
set_input_delay {*}$clk_outside -max $return_delay [get_ports ret_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports ret_ready]
set_output_delay {*}$clk_outside -max $return_delay $return_outputs
set_output_delay {*}$clk_outside -min 0 $return_outputs

# LINE PORT
set line_inputs [get_ports {line_out_credit line_in_valid line_in_id* line_in_data*}]
set line_outputs [get_ports {line_out_valid line_out_write line_out_id* line_out_addr* line_out_data* line_in_credit}]
set line_delay [port_budget 550 $clk_period]
set_input_delay {*}$clk_outside -max $line_delay $line_inputs
set_input_delay {*}$clk_outside -min 0 $line_inputs
set_output_delay {*}$clk_outside -max $line_delay $line_outputs
set_output_delay {*}$clk_outside -min 0 $line_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_delay [port_budget 4500 $pclk_period]
set_input_delay {*}$pclk_outside -max $apb_delay $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_delay $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# SCAN
# Chains 0 to 19 shift on clk and chain 20 on pclk.
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_delay [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$clk_outside -min 0 $core_scan_inputs
set_output_delay {*}$clk_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$clk_outside -min 0 $core_scan_outputs

set apb_scan_delay [expr {0.4 * $pclk_period}]
set_input_delay {*}$pclk_outside -max $apb_scan_delay [get_ports {scan_in[20]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$pclk_outside -max $apb_scan_delay [get_ports {scan_out[20]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[20]}]

# RESETS
# rst_n and presetn assert asynchronously and only reach the clears of their synchronizers. They
# keep a bound of one clk period so that the clear arrives within the cycle, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing lands in a two-flop synchronizer or in data held
# stable behind one, so the path is bounded to one clk period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
