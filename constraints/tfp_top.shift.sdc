# CLK_SCAN
# In shift the clock muxes pass clk_core to every domain, so the test clock on that port
# reaches every register, the partitions' clk_smp pins and adc_clk.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# CLK_ADC
# adc_clk carries the test clock in shift. It is a clock at the port, as in functional
# mode, so that the forwarded clock is not timed as data.
create_generated_clock -name clk_adc -source [get_ports clk_core] -divide_by 1 [get_ports adc_clk]

# MODE
# Shift mode holds both test controls high, which selects clk_core at the clock muxes,
# the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pin high for the whole shift, and in test mode the reset
# synchronizers pass the pins straight to their domains.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_apb_n]
set_case_analysis 1 [get_ports rst_ro_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.03 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk_scan]

set shift_inputs [get_ports {adc_data* ro_ready apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* sync_in scan_in*}]
set_input_delay {*}$shift_outside -max 16.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs

set shift_outputs [get_ports {ro_data* ro_valid apb_prdata* apb_pready apb_pslverr scan_out*}]
set_output_delay {*}$shift_outside -max 16.0 $shift_outputs
set_output_delay {*}$shift_outside -min 0.0 $shift_outputs
