# TREES
# Non-default rules on the root nets stop repair_timing later with ODB-0445.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_tree

# LEAF TRIM
trim_early_leaves clk_core $trim_window $trim_buffer
trim_early_leaves clk_smp $trim_window $trim_buffer
detailed_placement
estimate_parasitics -placement

# CLOCK BALANCE
# clk_smp reaches a fifteenth of clk_core's registers, so its tree is shallower and the
# crossing registers would see the difference as skew. Buffers at the clk_smp port
# delay it until the two domains' mean arrivals agree within half a buffer.
set block [ord::get_db_block]
set port_box [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
set units [$block getDbUnitsPerMicron]
set port_location [list [expr {double([$port_box xMin]) / $units - 20}] [expr {double([$port_box yMin]) / $units}]]
for {set count 0} {$count < $balance_buffer_limit} {incr count} {
  set offset [expr {[mean [register_clock_arrivals clk_core]] - [mean [register_clock_arrivals clk_smp]]}]
  puts "clk_smp balance: $count buffers, offset [format %.3f $offset] ns"
  if {$offset < $balance_step / 2} break
  insert_buffer -buffer_cell $balance_buffer -net clk_smp -location $port_location \
    -buffer_name clk_smp_balance_$count -net_name clk_smp_balance
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_balance
