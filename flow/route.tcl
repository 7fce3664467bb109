# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/clocks.tcl
load_stage $::env(PREVIOUS)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ADC INPUTS
# Where clk_adc is generated on the adc_clk port (the top), a session with both corners
# gives it the fast corner's latency at the slow corner too, and hold repair put 48
# buffers at the partitions' ADC pins in the blocked channels, where the legalizer could
# not place them (DPL-0036, run top-final-1). The repair here cuts that hold check, as
# the tree stage does (flow/tfp_top/cts.tcl); sign-off times the ADC inputs one corner
# at a time.
if {[llength [get_clocks -quiet clk_adc]] > 0} {
  set_false_path -hold -from [get_ports adc_data*]
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/channels.tcl
source $flow_dir/diodes.tcl
place_pin_diodes
# global_route writes the congestion report only where overflow is left.
file delete -force $build/reports/route.congestion.rpt
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/reports/route.congestion.rpt
set overflow [file exists $build/reports/route.congestion.rpt]
puts "global route overflow left: [expr {$overflow ? "yes" : "no"}]"
estimate_parasitics -global_routing
report_stage route_global

# REPAIR AT GLOBAL ROUTE
# With global routing free of overflow, each repair reroutes only the nets it touches,
# and the whole repair takes minutes (run partition-route-5). Detailed placement moves
# the new cells onto legal sites, and incremental routing follows them. Where overflow
# is left, every reroute runs FastRoute's congestion iterations again: the top's hold
# repair ran for over 20 minutes that way (run top-final-1), as the partition's repair
# did before its floorplan was mended (run partition-route-4). Repair and antenna
# repair are then left out, and what they would have mended stands at sign-off.
# Incremental routing after the repairs may leave a gcell or two over capacity, which
# stopped the stage with GRT-0232 in the repairs and in antenna repair (run
# partition-route-6); detailed routing takes them.
if {!$overflow} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  # Setup at global route reads about 0.6 ns worse than extraction does, and a repair
  # that may buffer splits the same long net again on every pass: it left a string of
  # some 30 rebuffer cells on a timestamp path that then missed by 0.363 ns (run
  # top-final-4). Where route_setup_buffering is 0 the repair only sizes. Strings are
  # counted but not removed here, since remove_buffers on global-routing parasitics
  # crashed (segmentation fault in UnbufferMove, run partition-route-12).
  set buffering [expr {$route_setup_buffering ? {} : {-skip_buffering}}]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80 {*}$buffering
  puts "rebuffer strings: [llength [rebuffer_strings]] cells"
  repair_hold_behind_ports -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  # The repairs' buffers may part a pin from its diode.
  place_pin_diodes
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/route_repaired.congestion.rpt
  estimate_parasitics -global_routing

  # ANTENNAS
  # Diodes go beside the gates of each net whose global route breaks the ratio, with a
  # margin, and the net is routed again.
  # This OpenROAD can stop the reroute after its diodes with GRT-0183 (heap underflow
  # in the 3D maze router), as on the partition of trial partition-clock-3 after 24
  # jumpers and 42 diodes. Repaired again at once with diodes only, the stage wrote a
  # database whose routes the final stage could not estimate (EST-0005), and a new
  # global route in the same session stopped with GRT-0171. A level may therefore
  # leave jumpers out (route_antenna_jumpers 0).
  set antenna_options {}
  if {[info exists route_antenna_jumpers] && !$route_antenna_jumpers} {
    set antenna_options {-diode_only}
  }
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion {*}$antenna_options
}
check_placement -verbose

estimate_parasitics -global_routing
write_db $build/route.odb
report_stage route
report_clock_tree route
report_checks -path_delay min -scenes slow -group_path_count 3 -digits 3 > $build/reports/route.hold_slow.txt
