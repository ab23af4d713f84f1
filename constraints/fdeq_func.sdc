# clocks
create_clock -name clk -period 950 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: no scan shift, and the reset synchronizers in use
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# input spectra
set_input_delay {*}$core -max 380 [get_ports in_*]
set_input_delay {*}$core -min 0 [get_ports in_*]

# error spectra
set_input_delay {*}$core -max 475 [get_ports err_*]
set_input_delay {*}$core -min 0 [get_ports err_*]

# output spectra
set_output_delay {*}$core -max 380 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# apb
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# test ports, held or idle in this mode
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay {*}$core -max 380 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 380 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$apb -max 380 [get_ports {scan_in[18]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb -max 380 [get_ports {scan_out[18]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[18]}]

# resets
# both resets are asserted asynchronously and reach only the clear pins of their
# synchronizers in this mode. Each is bounded to one period of its clock after the
# port budget, and hold is not checked because the release is resynchronized. Their
# delays count from the ideal clock, because the latency of a reference pin would
# count against the bound.
set_input_delay -clock clk -max 380 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 950 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock pclk -max 5000 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings between pclk and clk
# requests and responses are four-phase level handshakes with held fields, each bit
# through its own synchronizer, and the receiver waits one extra cycle of its clock.
# A bound of one clk period keeps the fields settled before the level is seen, and
# hold is not checked across the asynchronous boundary.
set_max_delay 950 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 950 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
