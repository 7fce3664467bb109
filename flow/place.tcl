source $::env(FLOW_DIR)/setup.tcl
load_stage pdn

# GLOBAL PLACEMENT
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# FENCES
# A fence guides global placement only. The buffers that the timing-driven placer adds
# belong to no group, and legalization could not put them inside an exclusive region.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# A level may open rows that it kept free through global placement. The timing-driven
# placer's buffers at P0's core-side pins stood 500 sites from the nearest row with the
# strip's entry rows closed (DPL-0036, run top-final-6).
if {[llength [info procs open_level_rows]] > 0} {
  open_level_rows
}

# SCAN CHAINS
source $flow_dir/scan.tcl
global_connect
detailed_placement

estimate_parasitics -placement
write_db $build/place.odb
report_stage place
