# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/clocks.tcl
load_stage cts
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage route_global

# ANTENNAS
# repair_antennas reroutes every net that it touches, and on this congested partition
# it ran for over 15 minutes without finishing. The final stage checks antennas on the
# routed layout instead.
check_placement -verbose

estimate_parasitics -global_routing
write_db $build/route.odb
report_stage route
report_clock_tree route
report_checks -path_delay min -scenes slow -group_path_count 3 -digits 3 > $build/reports/route.hold_slow.txt
