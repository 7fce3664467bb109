set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb
set handoff $::env(HANDOFF)
set mode $::env(MODE)

# The port budgets count from the registers' mean clock arrival, which the SDC finds
# with sign-off's helper on the extracted layout. write_sdc keeps the register it chose
# as a reference pin, so the written file needs neither the helper nor the layout.
set spef $handoff/${design}_slow.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/$design.$mode.sdc
