set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(VIEW_STAGE)
set_propagated_clock [all_clocks]

# PARASITICS
# The views are extracted as sign-off extracts the partition: the kit's rules, its cut
# resistances, and the capacitance times 1.12 at the slow corner and 0.88 at the fast
# one. With the platform's cut resistances and nominal capacitance, the slow view put
# the partition's registers about 0.5 ns earlier than flat timing on sign-off's
# parasitics did, and the top's tree was balanced to that (run own-checks-1).
set views $::env(BLOCK_VIEWS)
set corner $::env(CORNER)
file mkdir $views
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $build/views_$corner.nominal.spef
write_spef $nominal
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set in [open $nominal]
set text [read $in]
close $in
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
  error "views: no *C_UNIT 1 PF line in $nominal"
}
set scaled $build/views_$corner.spef
set out [open $scaled w]
puts -nonewline $out $text
close $out
read_spef $scaled
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The top routes signals on Metal1 to Metal5 only in the channels, so every layer that
# the partition uses is one obstruction apart from the pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $nominal $views/$design.spef
}
