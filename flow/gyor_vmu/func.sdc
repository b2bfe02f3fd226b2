# CLOCKS
set clk_period 1176
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# MODE
# Scan is off in functional operation. The flow leaves scan_en free, so
# that the shift paths from each flop to the next get hold repair, and
# drops the setup of scan_en and scan_in at the functional clock, which
# belongs to no mode.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports {scan_en scan_in*}]
}
# Test mode is off in functional operation, so the reset synchronizers are
# in the path.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Sequencer and register file, west edge
set west_inputs [get_ports seq_* -filter "direction == input"]
set west_outputs [concat [get_ports seq_* -filter "direction == output"] [get_ports rf_*]]
set_input_delay {*}$core -max 470 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 530 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# L2 links, north edge
set l2_inputs [get_ports l2_* -filter "direction == input"]
set l2_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core -max 590 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 590 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Page walker, south edge
set walker_inputs [get_ports ptw_* -filter "direction == input"]
set walker_outputs [get_ports ptw_* -filter "direction == output"]
set_input_delay {*}$core -max 530 $walker_inputs
set_input_delay {*}$core -min 0 $walker_inputs
set_output_delay {*}$core -max 530 $walker_outputs
set_output_delay {*}$core -min 0 $walker_outputs

# APB, south edge, 45% of the pclk period
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb -max [expr { 0.45 * $pclk_period }] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr { 0.45 * $pclk_period }] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan, south edge
# Each chain holds the flops of one clock, and the stitch gives the clocks
# chains in name order, so the last chain, 23, is pclk's. Its ports are
# timed to pclk, the others to clk.
set clk_scan_inputs {scan_en test_mode}
set clk_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 530 [get_ports $clk_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$core -max 530 [get_ports $clk_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$apb -max 530 [get_ports {scan_in[23]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb -max 530 [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[23]}]

# ASYNCHRONOUS RESETS
# rst_n and presetn are asynchronous to both clocks and enter only through
# the reset synchronizers. Their delay is bounded by one clk period from
# the pin, and they have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through a two-flop
# synchronizer, or is snapshot data held until its acknowledge has crossed,
# so each path only needs a bound of one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same crossings, from the APB side.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# A crossing has no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same, from the APB side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
