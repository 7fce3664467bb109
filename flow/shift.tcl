# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PREVIOUS) $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement
report_stage shift_before

# HOLD IN SHIFT
# In shift one test clock runs every domain, so paths between domains, which the
# functional constraints leave untimed, get a hold check here. At the partition the
# shift constraints give the test clock 0.25 ns between its two clock pins, against
# which every input path loses the whole allowance (run shift-skew-1). The route stage
# reads the functional constraints again and repairs setup.
repair_hold_behind_ports -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/shift.odb
report_stage shift
