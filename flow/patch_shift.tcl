# Shift-mode hold endpoints of the top's routed database, for the patch stage
# (flow/patch.tcl), in a session of its own on the shift constraints, on the
# database PATCH_STAGE and on the extraction that the patch stage wrote. Writes
# PATCH_HOLD: each endpoint under PATCH_HOLD_MARGIN, with its worst slack in ns.
set ::clock_tree_built 1
set ::env(CORNER) {slow typ fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PATCH_STAGE) $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/patch_$corner.spef
}
set out [open $::env(PATCH_HOLD) w]
foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(PATCH_HOLD_MARGIN)] {
  puts $out "[get_full_name [get_property $end endpoint]] [get_property $end slack]"
}
close $out
