set design fdeq_part
set vts {LVT RVT SLVT}
set macros {fakeregfile_64x64 fakeregfile_128x64}
set sdc_func constraints/fdeq_part_func.sdc
set sdc_shift constraints/fdeq_part_shift.sdc
set top_routing_layer M6

# synthesis keeps 250 ps of the period for clock-to-output and setup of
# the flip-flops (90), clock uncertainty (29) and the wires of a 98 um block
set synth_margin 250

# kept off the scan chains
set scan_exclude_modules {fdeq_sync fdeq_reset_sync}
