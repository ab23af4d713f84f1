# clk
create_clock -name clk -period 950 [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan shift is off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# no reset bypass; nothing in the partition reads test_mode, which is held for the top's modes
set_case_analysis 0 [get_ports test_mode]

# slow corner variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ports, driven and loaded as at the top
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the top's floorplan: spine registers up to 520 um
# before the inputs, and up to 580 um after the outputs
set input_budget 400
set output_budget 400
set inputs [all_inputs -no_clocks]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
