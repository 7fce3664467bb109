source $::env(FLOW_DIR)/setup.tcl
load_stage pdn

# GLOBAL PLACEMENT
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source $flow_dir/scan.tcl
global_connect
detailed_placement

estimate_parasitics -placement
write_db $build/place.odb
report_stage place
