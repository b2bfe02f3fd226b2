# CLOCK
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan is off in functional operation.
# The flow leaves scan_en free, so that the shift paths from each flop to
# the next get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# DRIVERS AND LOADS
# The abstract is written without drivers, because the timing model would
# count the driver's delay into every arc that the top then adds again.
if {![info exists ::bank_abstract] || !$::bank_abstract} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request, from the top's issue register over the lane bus and crossbar slice
set request_inputs [get_ports {req_* slot_replay flush_start}]
set_input_delay {*}$outside -max 700 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Synchronized core reset, from the top's reset synchronizer. It also gates
# l2_req_valid on its way out, so it arrives earlier than the request.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Return and status, to the return and request registers at the top's west end
set return_outputs [get_ports {rsp_* replay_req work_req hold_req evt_hit evt_miss flush_busy}]
set_output_delay {*}$outside -max 600 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# L2 link, a straight stub to the top's north pins
set l2_inputs [get_ports l2_* -filter "direction == input"]
set l2_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$outside -max 600 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 600 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Scan
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
