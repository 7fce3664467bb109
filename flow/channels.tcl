# CHANNEL BETWEEN P2 AND P3
# At the top the channel between P2 and P3 carries only the 96 ADC nets of the two
# partitions, in straight runs to their pins at its east end, as the plan has it. With
# the top's reserve of 20% on Metal3 and 5% on Metal5, global routing put one of them
# over P3 (175 overflowed gcells on net3048, run top-final-2). Reserves set again by
# region around the channel gave 3,725 overflowed gcells, with no capacity left in the
# other channels, so at the top Metal3 and Metal5, the horizontal layers, keep no
# reserve at all. A level without those two partitions is left as it is.
set channel_block [ord::get_db_block]
set channel_lower [$channel_block findInst u_partition_2]
set channel_upper [$channel_block findInst u_partition_3]
if {$channel_lower ne "NULL" && $channel_upper ne "NULL"} {
  foreach layer {Metal3 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  puts "channels: no reserve on Metal3 and Metal5"
}
