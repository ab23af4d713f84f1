# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift, with the resets taken from the pins past their synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both resets released while it shifts. With the
# synchronizers bypassed, a reset edge would otherwise count as data into
# the other clock's synchronizers and as a removal check at the ports'
# budgets.
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ports of the clk domain
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat rst_n in_* err_* scan_en test_mode $core_scan_in]]
set core_outputs [get_ports [concat out_* $core_scan_out]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports of the pclk domain
set apb_inputs [get_ports {presetn psel penable pwrite paddr* pwdata* scan_in[18]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[18]}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# crossings between pclk and clk
# the chains never mix the clocks, so only the functional handshake paths cross. They
# keep the bound of the functional mode, and hold is not checked across the boundary.
set_max_delay 950 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 950 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
