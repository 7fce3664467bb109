source $::env(FLOW_DIR)/setup.tcl
read_physical_views
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ABC BUFFERS
# ABC's buffers follow its own load model. They are removed so that the resizer starts
# from a clean netlist, and synthesis figures are counted without them.
remove_buffers
report_stage synth

# DIE AND CORE
lassign $core_margin margin_y margin_x
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's Metal1 and Metal3 tracks miss the cells' pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS AND PINS
source $flow_dir/$design/floorplan.tcl
cut_rows -halo_width_x $halo -halo_width_y $halo
# A level may add rows of its own where the halos took them.
if {[llength [info procs add_level_rows]] > 0} {
  add_level_rows
}
# A level may fix cells of its own in the cut rows.
if {[llength [info procs place_input_diodes]] > 0} {
  place_input_diodes
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# SCAN FLOPS
# On this kit scan_replace fails once the grid exists, so flops become scan flops here.
scan_replace

write_db $build/floorplan.odb
report_stage floorplan
