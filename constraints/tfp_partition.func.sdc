# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_smp -period 16.666 -waveform {0.0 8.333} [get_ports clk_smp]
set_clock_uncertainty -setup 0.5 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# SKEW BETWEEN THE CLOCK PINS
# At the top, clk_smp reaches this block through the divider and branches of its own, so
# its pin may lead or trail the clk_core pin by 0.25 ns. Setting that as early and late
# source latency closes hold between the two clocks with the skew included, while clock
# reconvergence removes it from paths inside clk_smp. Timing views are written without
# it (TIMING_VIEW set), because the top times its own branches.
if {![info exists ::env(TIMING_VIEW)]} {
  set_clock_latency -source -early -0.25 [get_clocks clk_smp]
  set_clock_latency -source -late 0.25 [get_clocks clk_smp]
}

# MODE
# In functional mode the top holds scan_en low, which selects the functional input of
# every flop. test_mode is not read inside the partition.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The top buffers every net at the partition pin, so each input is driven by a mid-size
# buffer and each output sees a short stub and one buffer input (20 fF). The clock pins
# get no driver in timing views, because write_timing_model would add it to every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_smp}]
}
set_load 0.02 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set smp_outside [at_mean_arrival clk_smp]

# ADC inputs, 7.5 ns from the ADC array plus 3.0 ns across the top
set adc_inputs [get_ports adc_data*]
set_input_delay {*}$smp_outside -max 10.5 $adc_inputs
set_input_delay {*}$smp_outside -min 1.0 $adc_inputs

# Resets, released by the top's synchronizers. The top launches rst_smp_n
# from a clk_core register on the clk_core edge midway between two sample
# edges, which is the falling edge of clk_smp.
set_input_delay {*}$core_outside -max 3.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$smp_outside -clock_fall -max 3.0 [get_ports rst_smp_n]
set_input_delay {*}$smp_outside -clock_fall -min 0.0 [get_ports rst_smp_n]

# Configuration, results and status on the core side
set core_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* res_ready}]
set_input_delay {*}$core_outside -max 3.5 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set core_outputs [get_ports {cfg_ready cfg_rdata* res_valid res_last res_data* res_horizon* sts_drop sts_trigger}]
set_output_delay {*}$core_outside -max 4.5 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Scan inputs come from the top's lockup latches, which open on the falling edge of
# clk_core, so they count from that edge: 1.5 ns for the latch and the route to this pin.
# The rising edge before it then leaves half a period for hold.
set_input_delay {*}$core_outside -clock_fall -max 1.5 [get_ports scan_in*]
set_input_delay {*}$core_outside -clock_fall -min 0.0 [get_ports scan_in*]


# Scan outputs leave through a lockup latch that opens on the falling edge, and the
# top captures them only in shift mode, so the functional budget is short (1.0 ns).
set_output_delay {*}$core_outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
