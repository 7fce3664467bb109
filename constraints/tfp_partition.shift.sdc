# CLOCKS
# In shift the top passes clk_core to both clock pins, so one test clock has two sources.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_smp}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# SKEW BETWEEN THE CLOCK PINS
# At the top the test clock reaches clk_smp through the sample mux's test input and a
# branch of its own, so either pin may lead the other by 0.25 ns. Sign-off refuses a
# source latency on a port, so clk_scan gets -0.125 ns early and 0.125 ns late: between
# the two pins' trees the whole spread counts, and inside each tree clock reconvergence
# removes it. Port paths see the whole spread too, because the timer takes no
# reconvergence credit against a delay's reference pin. Timing views are written
# without it (TIMING_VIEW set), because the top times its own branches.
if {![info exists ::env(TIMING_VIEW)]} {
  set_clock_latency -source -early -0.125 [get_clocks clk_scan]
  set_clock_latency -source -late 0.125 [get_clocks clk_scan]
}

# MODE
# Shift mode holds scan_en high, which selects the scan input of every flop and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the reset pins high for the whole shift, and in test mode the top
# passes them to this block unsynchronized.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_smp_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_smp}]
}
set_load 0.02 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk_scan]

set shift_inputs [get_ports {adc_data* cfg_valid cfg_write cfg_addr* cfg_wdata* res_ready}]
set_input_delay {*}$shift_outside -max 16.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs

# Scan inputs come from the top's lockup latches, which open on the falling edge of the
# test clock, so they count from that edge: 1.5 ns for the latch and the route to this
# pin. The rising edge before it then leaves half a period for hold.
set_input_delay {*}$shift_outside -clock_fall -max 1.5 [get_ports scan_in*]
set_input_delay {*}$shift_outside -clock_fall -min 0.0 [get_ports scan_in*]

set_output_delay {*}$shift_outside -max 16.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0 [all_outputs]
