# ECO on the routed database: clock nets over the fanout limit, and slew,
# capacitance, setup (by sizing) and functional hold on sign-off's extraction, and the
# antenna breaks that detailed routing left in the final stage.
# Cells stay where they are, apart from the buffers, sizes and diodes that the ECO
# changes and the cells that legalization moves for them; every other net keeps its
# wires, and detailed routing routes the nets that lost theirs.
#
# The partition's last stage (after final.odb; make final-partition). On run
# partition-route-7 it left no hold miss and no antenna break, and setup at -0.363 ns
# for -0.591, with two new nets over 300 fF where repair timed its buffers by
# estimate (run partition-eco-3). At the top it is a trial (make eco-trial-top):
# rerouting the repaired nets near the spine's crowded north end left 348 routing
# violations after five iterations, for 144 (run top-eco-1).
# The final stage's routing violations are left to detailed routing's own iterations.
# Taking the wires off the violating nets and their neighbours left more violations
# than before (run top-eco-1).
#
# Shift-mode hold is not repaired here. Repaired in a session of its own on the
# shift constraints, it took 1,112 delay cells, mostly on D pins that capture nothing
# while scan_en is 1, and moved 2,174 cells (run top-eco-1).
set ::clock_tree_built 1
# Repair at the three corners that sign-off times.
set ::env(CORNER) {slow typ fast}
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/clocks.tcl
source $flow_dir/eco_repair.tcl
source $flow_dir/antennas.tcl
load_stage final
set_propagated_clock [all_clocks]
set_thread_count $route_threads
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {[llength [get_clocks -quiet clk_adc]] > 0} {
  # As in the route stage (flow/route.tcl): no buffers at the ADC pins.
  set_false_path -hold -from [get_ports adc_data*]
}
# Detailed routing's iterations in each ECO round. At the top five took the final
# stage's 144 violations to 136 (run top-eco-1); on the partition five left four and
# nine violations beside port buffers placed by the ECO, unchanged over the last three
# (trial of run partition-eco-4). Iterations stop once none are left.
set eco_route_iterations 20
# Rounds of antenna repair on the routed wires.
set eco_antenna_rounds 1

# A lockup latch further than this ahead of its clock's register mean gets a clock
# buffer (ns at the slow corner), against sign-off's 0.5 ns at the port registers.
set early_lockup_limit 0.3

# Registers more than this ahead of their clock's latest on the extraction get a clock
# buffer in front (delay_early_branches), in every round but the last. The window keeps
# some room under the 0.35 ns that the partition may spread, since the later rounds
# reroute the new buffers' nets.
# At 0.30 ns the balance raised the mean that the port budgets count from, and the
# configuration read path, whose two wires cross the SRAM stack twice, missed setup by
# 0.052 ns (run partition-clock-2). At 0.40 ns the partition leaves 0.2 ns of the
# block's 0.6 ns to the top's registers and the pins' spread.
set eco_clock_window 0.40               ;# ns at the slow corner
set eco_clock_buffers {sg13g2_buf_2 sg13g2_buf_4}   ;# for one pin, for several

# A capture register whose setup slack stays under this after sizing gets a clock buffer
# (delay_failing_captures). Wider than the sizing margin, because the configuration read
# path moved by up to 0.3 ns from round to round as its nets were rerouted (run
# partition-clock-1).
set eco_capture_margin 0.30             ;# ns at the slow corner

# ROUNDS
# Each round extracts the database as sign-off does, repairs on that extraction, and
# routes the nets that lost their wires. The first round's new nets have no wires
# while it repairs, so it times them without wire load; the next round reads them
# as routed. In run partition-eco-3 a single round left two of its buffers over
# 300 fF. The last round only sizes cells and adds hold buffers. With three rounds
# the third round's reroute left a gate at 386 fF and setup 0.15 ns below the round's
# figure (run partition-signoff-9).
set eco_rounds 4
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round == 1} {
    extract_as_signoff $build/final.odb eco
  } else {
    write_db $build/eco_round.odb
    extract_as_signoff $build/eco_round.odb eco_round
  }
  repair_on_routes [expr {$round == 1}] [expr {$round == $eco_rounds}]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $build/reports/eco.route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1

  # The last round of run partition-clock-1's second ECO ended its incremental global
  # routing with congestion (GRT-0115), and its first detailed routing finished clean on
  # those guides. The antenna repair then saved every net's guides again, and detailed
  # routing refused them (DRT-0352), so the stage wrote no database. On that error the
  # marks are cleared and the antenna round's detailed routing runs again.
  if {[catch {repair_routed_antennas eco $round $eco_antenna_rounds $eco_route_iterations} message]} {
    if {![string match *DRT-0352* $message]} {
      error $message $::errorInfo
    }
    puts "eco: round $round: congested guides cleared after the antenna repair: [clear_guide_congestion]"
    detailed_route -output_drc $build/reports/eco.route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
  }
}

# ROUTING VIOLATIONS LEFT
# The final stage leaves what its detailed routing could not mend to the rounds'
# routing. On trial partition-clock-3 one net's two shorts against an SRAM's VDD pin
# on Metal4 lasted through every round and reached sign-off's LVS. Where the last
# routing report lists violations, detailed routing runs again, and a pass without
# progress first takes the wires off the few nets named (flow/antennas.tcl). A clean
# last round leaves this step nothing to do.
puts "eco: routing violations left: [mend_routed_violations $build/reports/eco.route_drc.rpt $eco_route_iterations 3]"
check_antennas -report_file $build/reports/eco.antennas.txt
global_connect
file delete $build/eco_round.odb

# OUTPUTS
write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build/eco.v
estimate_parasitics -global_routing
report_stage eco
