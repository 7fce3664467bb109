set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/antennas.tcl
# The stage may run in two sessions (FINAL_PART, set by make for the levels in
# SPLIT_FINAL): "route" places the fill, routes in detail and saves final_routed.odb;
# "antennas" reads that database and goes on with the antenna rounds. Without
# FINAL_PART one session does both. From the saved database, in a session of its own,
# the top's first antenna round went from 1,565 violations to 39 in five iterations
# and to none in two more; run on in the session that had routed, the same round went
# from 5,255 to 85 and then took over an hour an iteration (runs rebuild-1 and
# rebuild-2).
set part [expr {[info exists ::env(FINAL_PART)] ? $::env(FINAL_PART) : ""}]
if {$part eq "antennas"} {
  load_stage final_routed
} elseif {$part in {"" route}} {
  load_stage route
} else {
  error "final: FINAL_PART=$part is not a known part"
}
set_propagated_clock [all_clocks]
set_thread_count $route_threads

if {$part ne "antennas"} {
# FILLER CELLS
# Plain fill only, since the kit's decap cells break Metal1 spacing beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# DETAILED ROUTE
# On the partition, iterations after the tenth took 4 to 15 minutes each and removed
# few violations, since the nets that global routing leaves over the SRAMs have no
# legal track (run partition-route-4). What is left is listed, and mended by ECO.
# A level's settings may give another limit (droute_end_iter).
if {![info exists droute_end_iter]} {
  set droute_end_iter 10
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/final.route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
write_db $build/final_routed.odb
if {$part eq "route"} {
  exit
}
}

# ANTENNAS
# Rounds of antenna repair on the routed wires, where a level's settings ask for them
# (final_antenna_rounds). The partition leaves them to its ECO stage. At the top, 57
# nets broke the ratio after detailed routing (run top-signoff-5), with diodes placed
# at global route only.
# Each round's reroute stops after five iterations, and detailed routing then runs
# again with every wire kept while violations are left, up to three more times (mend
# passes, flow/antennas.tcl). In run rebuild-1 the first round's reroute, allowed the
# stage's 30 iterations, reached 85 violations in six iterations and then spent over
# an hour on each further one. The partition has no rounds here, so it is not
# changed.
if {![info exists final_antenna_rounds]} {
  set final_antenna_rounds 0
}
if {![info exists final_antenna_route_iter]} {
  set final_antenna_route_iter 5
}
if {![info exists final_mend_passes]} {
  set final_mend_passes 3
}
repair_routed_antennas final 1 $final_antenna_rounds $final_antenna_route_iter $final_mend_passes
check_antennas -report_file $build/reports/final.antennas.txt
global_connect

# NAMES
# Verilog gives a module's nets and instances one name space. insert_buffer numbers
# the buffers and the nets that it makes from one counter, so a chain of balance
# buffers in the top's tree had a cell and a net both named
# adc_clk_driver16827_A_balance16884, and Yosys refused the netlist (run
# top-signoff-1). Such nets are renamed.
set instance_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    set new_name ${name}_net
    while {[[ord::get_db_block] findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build/final.v
estimate_parasitics -global_routing
report_stage final
