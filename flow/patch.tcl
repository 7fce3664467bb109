# The top's last stage, on its routed database: the supply rails that the notch
# cut off the strip's entry rows, and clock pins over the slew limit. Only the new
# buffers are placed, and detailed routing routes the nets that they touch.
set ::clock_tree_built 1
set ::env(CORNER) {slow typ fast}
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/eco_repair.tcl
source $flow_dir/clocks.tcl
source $flow_dir/antennas.tcl
load_stage final
set_propagated_clock [all_clocks]
set_thread_count $route_threads
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# STRIP RAILS
# The notch clips the followpin on the top edge of the strip's rows, so the cells of
# the west entry segment, under the notch, had their VSS pins on no rail: 119 pins
# and shapes cut off (run top-signoff-7). Each entry row edge without a rail gets a
# Metal1 rail from its row to the nearest rail on the same edge, of that rail's net.
proc rails_at {y} {
  set rails {}
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
        if {[$box yMin] < $y && [$box yMax] > $y} {
          lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $net]
        }
      }
    }
  }
  return $rails
}

set metal1 [[ord::get_db_tech] findLayer Metal1]
set joined 0
foreach row [$block getRows] {
  if {![string match ENTRY_ROW_* [$row getName]]} continue
  set box [$row getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    set rails [rails_at $y]
    set covered 0
    set nearest ""
    foreach rail $rails {
      lassign $rail low high
      if {$low <= [$box xMin] && $high >= [$box xMax]} {
        set covered 1
        break
      }
      set gap [expr {$low >= [$box xMax] ? $low - [$box xMax] : ($high <= [$box xMin] ? [$box xMin] - $high : 0)}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $rail]
      }
    }
    if {$covered || $nearest eq ""} continue
    lassign [lindex $nearest 1] low high rail_y0 rail_y1 net
    set width [expr {$rail_y1 - $rail_y0}]
    if {$low >= [$box xMax]} {
      set x0 [$box xMin]
      set x1 [expr {$low + $width}]
    } else {
      set x0 [expr {$high - $width}]
      set x1 [$box xMax]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $metal1 $x0 $rail_y0 $x1 $rail_y1 FOLLOWPIN
    puts "patch: [$net getName] rail on [$row getName] at [expr {$y / 1000.0}] um from [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um"
    incr joined
  }
}
puts "patch: strip rails added: $joined"

# CLOCK PINS
# The scan stitching hangs each lockup latch on a clock net of its segment, and the
# tree builder left one on a level-3 net of clk_ro's tree, 0.8 mm from its driver:
# 341.5 ps at the typical corner against 150 (run top-signoff-7). A clock pin over
# 175 ps at the slow corner gets its driver sized up, or else a buffer beside it, as
# in the partition's ECO.
extract_as_signoff $build/final.odb patch
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/channels.tcl
global_route -start_incremental -allow_congestion
set before [cell_places]
for {set step 0} {$step < 3} {incr step} {
  if {[size_clock_drivers [clock_pins_over_slew 0.175]] == 0} break
}
puts "patch: buffers at slow clock pins: [buffer_pins [clock_pins_over_slew 0.175] sg13g2_buf_8 clock_slew]"

# ELECTRICAL
# Case analysis holds test_mode and scan_en in both modes, so no repair saw their
# nets: the clock muxes' select pins read 5.6 ns of slew at the slow corner, and the
# clk_ro mux drove 390 fF against 300 (run top-signoff-7). With the case analysis
# lifted, each driver over a limit on the extraction gets a buffer beside it, and a
# clock mux over its capacitance the larger size.
set held [get_ports -quiet {test_mode scan_en}]
unset_case_analysis $held
puts "patch: buffers after overloaded drivers: [buffer_overloaded_drivers sg13g2_buf_8]"
set stream [open $build/reports/eco.overloaded.txt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)/X\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
    replace_cell $name sg13g2_mux2_2
    puts "patch: $name sized to sg13g2_mux2_2"
  }
}
close $stream
set_case_analysis 0 $held

# DETOURED LEAVES
# The tree builder can hang a leaf buffer on a net whose driver stands far from it
# while the driver's own input net passes beside it. On the top of run rebuild-5 the
# leaf clkbuf_leaf_45_clk_core_regs hung 190 um from its driver and 20 um from that
# driver's driver, and its seven registers came 0.1 ns after every other clk_core
# register of the block, so the flat clock check read 0.639 ns of skew against 0.6. A
# leaf buffer over 150 um from its driver, and over three times as far from it as from
# the driver's driver, moves to the driver's input net, one level up the tree.
proc inst_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set moved_leaves 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  set input [$leaf findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set parent [$driver getInst]
  set parent_input [$parent findITerm A]
  if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} continue
  set grand_driver [[$parent_input getNet] getFirstOutput]
  if {$grand_driver eq "NULL"} continue
  set far [inst_distance $leaf $parent]
  set near [inst_distance $leaf [$grand_driver getInst]]
  if {$far <= 150 || $far <= 3 * $near} continue
  set old_net [$input getNet]
  set new_net [$parent_input getNet]
  $input disconnect
  $input connect $new_net
  foreach net [list $old_net $new_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "patch: [$leaf getName] moved from [$old_net getName] ([format %.0f $far] um) to [$new_net getName] ([format %.0f $near] um)"
  incr moved_leaves
}
puts "patch: detoured leaves moved up: $moved_leaves"

# SHIFT WINDOW
# In shift the clock muxes pass clk_core to the APB and readout domains through the
# balance buffers ahead of their test inputs, which the tree stage sets on placement
# estimates (flow/tfp_top/cts.tcl). On the routed layout of run top-final-9 the
# readout registers reached 5.418 ns at the slow corner in shift, where the top's
# other registers end at 4.980 ns and the partitions' start at 4.424 ns, and the flat
# clock check read 0.994 ns of skew over the block against 0.6 (run own-checks-8).
# A session of its own (flow/patch_window.tcl) reads the shift constraints and the
# extraction at the slow corner and lists the window of the top's other registers,
# that of the partitions' registers from their pins and views, each test clock's
# domain, and the arrival ahead of each balance buffer of its test input's chain. Each
# domain then loses the balance buffers at the end of its chain, nearest the mux, that
# bring the block's spread in shift to its least. The test input carries the clock in
# shift alone, so the functional clocks keep their trees. The stage's cell places
# before its edits are kept in $before, so this section uses no such name.
set shift_test_clocks {clk_apb clk_ro}
proc test_clock_mux {clock} {
  set block [ord::get_db_block]
  set source [get_property [get_clocks $clock] sources]
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "patch: no port net for $clock"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "patch: no clock mux on the port of $clock"
}

set ::env(PATCH_WINDOW) $build/reports/patch.window.txt
set stream [open $::env(PATCH_WINDOW) w]
foreach clock $shift_test_clocks {
  puts $stream "domain $clock [[test_clock_mux $clock] getName]"
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    puts $stream [get_full_name $pin]
  }
}
# The divider is a node of the tree, clocked at the hub, and no sink.
foreach divider [clock_dividers] {
  puts $stream "exclude $divider"
}
set smp_mux [get_full_name [[get_property [get_clocks clk_smp] sources] instance]]
puts $stream "pair $smp_mux"
close $stream
set ::env(PATCH_STAGE) patch_edit
write_db $build/patch_edit.odb
exec [info nameofexecutable] -no_splash -exit -log $build/patch_window.log $flow_dir/patch_window.tcl >@ stdout 2>@ stderr
set stream [open $::env(PATCH_WINDOW).out]
set pin_arrivals [dict create]
set windows [dict create]
set chains [dict create]
foreach line [split [string trim [read $stream]] "\n"] {
  switch [lindex $line 0] {
    top - partitions {dict set windows [lindex $line 0] [lrange $line 2 3]}
    domain {dict set windows [lindex $line 1] [lrange $line 3 4]}
    chain {dict lappend chains [lindex $line 1] [lrange $line 2 4]}
    pin {dict set pin_arrivals [lindex $line 1] [lindex $line 2]}
    default {error "patch: line not understood in $::env(PATCH_WINDOW).out: $line"}
  }
}
close $stream
foreach key [concat top partitions $shift_test_clocks] {
  if {![dict exists $windows $key]} {
    error "patch: no window for $key in $::env(PATCH_WINDOW).out"
  }
}
proc block_spread {windows} {
  set lows [lmap {key window} $windows {lindex $window 0}]
  set highs [lmap {key window} $windows {lindex $window 1}]
  return [expr {[lmax $highs] - [lmin $lows]}]
}
foreach clock $shift_test_clocks {
  set chain [dict get $chains $clock]
  lassign [lindex $chain 0] - test
  lassign [dict get $windows $clock] early late
  set best 0
  set best_spread [block_spread $windows]
  foreach link [lrange $chain 1 end] {
    lassign $link k tap
    set drop [expr {$test - $tap}]
    set trial [dict replace $windows $clock [list [expr {$early - $drop}] [expr {$late - $drop}]]]
    if {[block_spread $trial] < $best_spread - 0.005} {
      set best $k
      set best_spread [block_spread $trial]
    }
  }
  if {$best > 0} {
    lassign [lindex $chain $best] - tap kept
    set drop [expr {$test - $tap}]
    set block [ord::get_db_block]
    set mux [$block findInst [[test_clock_mux $clock] getName]]
    set a1 [$mux findITerm A1]
    set net [[[$block findInst $kept] findITerm A] getNet]
    $a1 disconnect
    foreach link [lrange $chain 1 $best] {
      set inst [$block findInst [lindex $link 2]]
      set out [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
    }
    $a1 connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set windows $clock [list [expr {$early - $drop}] [expr {$late - $drop}]]
  }
  puts "patch: $clock in shift: $best of [expr {[llength $chain] - 1}] balance buffers removed,\
    [format %.3f [expr {$test - [lindex [lindex $chain $best] 1]}]] ns earlier, block spread\
    [format %.3f [block_spread $windows]] ns ([join [lmap {key window} $windows {format "%s %.3f to %.3f" $key {*}$window}] {, }])"
}

# The sample mux's test input passes clk_core to the partitions' clk_smp pins in
# shift, and the partitions' shift constraints allow those pins 0.25 ns either way
# of their clk_core pins. The tree stage matches the test input to the divider's
# output on placement estimates. On the routed layout of run rebuild-6 every
# partition's clk_smp pin came 0.12 to 0.24 ns after its clk_core pin at the slow
# corner in shift, and the flat clock check read 0.270 to 0.390 ns against 0.25. The
# chain loses the balance buffers nearest the mux that bring the four partitions'
# differences, clk_smp pin less clk_core pin, closest to zero.
proc cut_chain {mux_name chain best} {
  set block [ord::get_db_block]
  lassign [lindex $chain $best] - tap kept
  set mux [$block findInst $mux_name]
  set a1 [$mux findITerm A1]
  set net [[[$block findInst $kept] findITerm A] getNet]
  $a1 disconnect
  foreach link [lrange $chain 1 $best] {
    set inst [$block findInst [lindex $link 2]]
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  $a1 connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set differences {}
dict for {name time} $pin_arrivals {
  if {[regexp {^(.*)/clk_smp$} $name -> inst]} {
    if {![dict exists $pin_arrivals $inst/clk_core]} {
      error "patch: no clk_core pin arrival for $inst in $::env(PATCH_WINDOW).out"
    }
    lappend differences [expr {$time - [dict get $pin_arrivals $inst/clk_core]}]
  }
}
if {[llength $differences] == 0 || ![dict exists $chains pair]} {
  error "patch: no partition clk_smp pins or sample mux chain in $::env(PATCH_WINDOW).out"
}
set chain [dict get $chains pair]
lassign [lindex $chain 0] - test
set best 0
set best_offset [lmax [lmap difference $differences {expr {abs($difference)}}]]
foreach link [lrange $chain 1 end] {
  lassign $link k tap
  set drop [expr {$test - $tap}]
  set offset [lmax [lmap difference $differences {expr {abs($difference - $drop)}}]]
  if {$offset < $best_offset - 0.005} {
    set best $k
    set best_offset $offset
  }
}
if {$best > 0} {
  cut_chain $smp_mux $chain $best
}
puts "patch: clk_smp in shift: $best of [expr {[llength $chain] - 1}] balance buffers removed,\
  [format %.3f [expr {$test - [lindex [lindex $chain $best] 1]}]] ns earlier, partition pins\
  clk_smp less clk_core [join [lmap difference $differences {format %.3f $difference}] {, }] ns before,\
  at most [format %.3f $best_offset] ns apart after"
file delete $build/patch_edit.odb

# SHIFT-MODE HOLD
# The shift stage repairs hold on placement estimates. On the routed layout, 19
# endpoints missed at the slow corner, by up to 0.586 ns on a FIFO synchronizer's
# first stage, and 94 at the fast corner (run top-signoff-7). With a margin of
# 0.03 ns one synchronizer stage still missed by 0.010 ns at the fast corner after
# the reroute, and two antenna nets were left after two rounds (run
# top-signoff-10), so the margin is 0.06 ns and the rounds three. A session of its own
# reads the shift constraints, this session's database so far and the extraction,
# and lists the endpoints, and each gets a delay cell at its pin, sized to its miss
# at the worst corner. A second pass takes what the first left, since the edits
# above move clocks too: the larger clk_ro mux brought its domain earlier in shift.
set ::env(PATCH_HOLD) $build/reports/patch.shift_hold.txt
set ::env(PATCH_HOLD_MARGIN) 0.06
set ::env(PATCH_STAGE) patch_edit
set delays {0.12 sg13g2_dlygate4sd1_1 0.3 sg13g2_dlygate4sd2_1 100 sg13g2_dlygate4sd3_1}
set units [$block getDbUnitsPerMicron]
for {set pass 1} {$pass <= 2} {incr pass} {
  write_db $build/patch_edit.odb
  exec [info nameofexecutable] -no_splash -exit -log $build/patch_shift_$pass.log $flow_dir/patch_shift.tcl >@ stdout 2>@ stderr
  set stream [open $::env(PATCH_HOLD)]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set added 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name slack
    set need [expr {$::env(PATCH_HOLD_MARGIN) - $slack}]
    foreach {limit master} $delays {
      if {$need <= $limit} break
    }
    if {[string first / $name] < 0} {
      # An output port (ro_data[29] at +0.009 ns in run rebuild-2): the delay cell
      # goes after the port's driver, beside it, and takes over the port's net.
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "patch: no port $name"
      }
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "patch: port $name has no driver"
      }
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins [sta_pin_name $driver]]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name shift_hold -net_name shift_hold
      incr added
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "patch: no pin $name"
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $master -load_pins $pin -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name shift_hold -net_name shift_hold
    incr added
  }
  puts "patch: shift-mode hold cells, pass $pass: $added"
}
file delete $build/patch_edit.odb

# Every other cell stays where it is. A resized cell may move, fixed or not.
set locked {}
set now [cell_places]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [dict get $now $name]} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The new buffers may part a pin from its diode.
place_pin_diodes
check_placement -verbose
global_route -end_incremental -allow_congestion

set nets [dict create]
dict for {name place} [cell_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: [dict size $nets] nets to route again"

# ROUTING
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
set patch_route_iter 20
detailed_route -output_drc $build/reports/patch.route_drc.rpt -droute_end_iter $patch_route_iter -verbose 1
# Reroutes with mend passes, as in the final stage (flow/final.tcl). The antenna
# repair saves every net's guides again with the congestion marks of the
# incremental global routing above, which detailed routing can then refuse
# (DRT-0352), as in the partition's ECO. On that error the marks are cleared, the
# round's routing and mend passes run again, and the remaining rounds follow.
# The reroutes get as many iterations as the first routing: with 5, the rounds
# left 14 shorts at the corner of u_partition_1 where the result nets turn into the
# strip, after diodes on the nets there, while 20 iterations had routed the final
# stage's 12 violations at the same corner clean (run rebuild-6).
if {[catch {repair_routed_antennas patch 1 3 $patch_route_iter 3} message]} {
  if {![string match *DRT-0352* $message]} {
    error $message $::errorInfo
  }
  puts "patch: congested guides cleared after the antenna repair: [clear_guide_congestion]"
  set report $build/reports/patch.route_drc_cleared.rpt
  detailed_route -output_drc $report -droute_end_iter $patch_route_iter -verbose 1
  mend_routed_violations $report $patch_route_iter 3
  repair_routed_antennas patch 2 2 $patch_route_iter 3
}
check_antennas -report_file $build/reports/patch.antennas.txt
global_connect

# NAMES
# insert_buffer numbers buffers and nets from one counter, and Verilog gives a
# module's nets and instances one name space, so sign-off's Yosys refused a
# shift_hold net named as a cell. Such nets are renamed, as in the final stage.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "patch: nets renamed apart from instances: $renamed"

# OUTPUTS
write_db $build/patch.odb
write_def $build/patch.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build/patch.v

# Once detailed routing has refused the guides, the session holds no global routing
# to estimate from, so the stage's report then estimates from placement.
if {[catch {estimate_parasitics -global_routing} message]} {
  if {![string match *EST-0005* $message]} {
    error $message $::errorInfo
  }
  puts "patch: no global routing left to estimate from, report estimated from placement"
  estimate_parasitics -placement
}
report_stage patch
