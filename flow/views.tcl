set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage final
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set views $::env(BLOCK_VIEWS)
set corner $::env(CORNER)
file mkdir $views
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The top routes signals on Metal1 to Metal5 only in the channels, so every layer that
# the partition uses is one obstruction apart from the pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_spef $views/$design.spef
}
