set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set hard_blocks {}

# FLOORPLAN
set core_width 1248.00                 ;# 2600 sites
set core_height 1069.74                ;# 283 rows
set core_margin {3.78 4.8}              ;# y, x
set pin_band 160.0
set ring_channel 80.0
set halo 15.0
set blocked_area 0.0
set corridor_blocked 0.0                ;# um, placement blockage stripe width beside the SRAMs
set corridor_free 19.2
set fit_fence 0
set adc_pin_start 5.28                  ;# um, ADC bit 0 on the north edge, on a Metal2 track
set adc_pin_pitch 1.44                  ;# um, three Metal2 tracks
set sram_west_gap 60.48                 ;# um, a routing corridor west of the SRAM column, 126 sites

# PLACEMENT
set place_density 0.60
set port_buffers 1                      ;# a buffer at each signal port (flow/repair.tcl)
set place_routability 1

# SCAN
set scan_chains 2
set scan_domains {clk_smp clk_core}
set scan_inputs {0 scan_in[0] 1 scan_in[1]}
set scan_outputs {0 scan_out[0] 1 scan_out[1]}
set scan_blocks {}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, at the leaves and at the root.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set balance_buffer sg13g2_buf_4
set balance_step 0.1                    ;# ns, one balance buffer at the slow corner
set balance_buffer_limit 12
# Inner clock nets are estimated with Metal4's resistance and capacitance per um. With
# the signal model the tree builder put no delay buffer before the active gate, whose
# 414 um branch runs on Metal5, and its registers came 0.47 ns ahead of the mean on
# the extraction (run partition-clock-1).
set clock_wire_rc {0.000631 0.000166}   ;# kohm/um, pF/um
# Leaves more than the window ahead of the latest register get a buffer (leaf trim).
# Each register's trim moves the mean that the port budgets count from, so the window
# is no narrower than the flat skew needs: at 0.35 ns the mean rose 0.16 ns and the
# configuration gates' enables from the ports lost as much (run partition-route-12).
set trim_window 0.40                    ;# ns at the slow corner, for 0.6 ns flat
set trim_buffer sg13g2_buf_2
set trim_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set trim_slew 0.12                      ;# ns at the slow corner on placement estimates
set setup_margin 0.1                    ;# ns, for the hold buffers that follow
set hold_margin 0.04

# ROUTING
set signal_layers Metal2-Metal5
# The tree's inner nets run on Metal4 and Metal5, as the clock wire estimate assumes.
# The level-6 net across the west channel still kept 832 um on Metal3 (run
# partition-clock-1).
set clock_layers Metal4-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_antenna_jumpers 0              ;# diodes only at global route (flow/route.tcl)
set route_setup_margin 0.05
set route_setup_buffering 1                 ;# setup repair at global route may buffer
set route_threads 8
set eco_setup_margin 0.15               ;# ns, setup repair in the ECO rounds on sign-off's extraction
# 0.125 ns left one input path to the configuration port 0.008 ns short of shift-mode
# hold at the fast corner, behind a balance buffer of the ECO (run partition-clock-2).
set eco_shift_allowance 0.15            ;# ns, clk_core source latency while the ECO repairs hold
set hold_behind_input_buffers 1         ;# delay cells behind the input buffers (flow/setup.tcl)
