source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/clocks.tcl
load_stage repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TIE CELLS AND SCAN ENABLE
# Synthesis leaves one tie cell on every SRAM's tied bit masks and delay pins, and
# repair_design skips scan_en, which the case analysis holds constant. At global route
# both nets have slews near 100 ns. Each tie load gets a tie cell of its own, and
# scan_en gets its buffer tree with the case analysis lifted.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# CLOCK TREES
source $flow_dir/$design/cts.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival once the tree exists, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# scan_en is left free here so that the scan paths, which only shift mode times, get
# their hold repair too. Both trees are the same in shift, and hold does not depend
# on the period.
unset_case_analysis [get_ports scan_en]
repair_hold_behind_ports -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/cts.odb
write_verilog $build/cts.v
report_stage cts
report_clock_tree cts
report_checks -path_delay min -scenes slow -group_path_count 3 -digits 3 > $build/reports/cts.hold_slow.txt
