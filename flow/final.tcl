set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage route
set_propagated_clock [all_clocks]
set_thread_count $route_threads

# FILLER CELLS
# Plain fill only, since the kit's decap cells break Metal1 spacing beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# DETAILED ROUTE
# On the partition, iterations after the tenth took 4 to 15 minutes each and removed
# few violations, since the nets that global routing leaves over the SRAMs have no
# legal track (run partition-route-4). What is left is listed, and mended by ECO.
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $build/reports/final.route_drc.rpt -droute_end_iter 10 -verbose 1
check_antennas -report_file $build/reports/final.antennas.txt
global_connect

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build/final.v
estimate_parasitics -global_routing
report_stage final
