# Repair on the routed database, for the ECO stage (flow/eco.tcl). The repair times
# the wires as sign-off extracts them, sizes cells and adds buffers, and takes the
# wires off every net of a cell that is new, moved or changed, so that the ECO's
# detailed routing routes those nets again.

source $flow_dir/diodes.tcl

# PARASITICS
# Sign-off's extraction of a database (flow/eco_extract.tcl, in a session of its own),
# read for each corner of this session. Nets without wires get no parasitics here.
proc extract_as_signoff {odb name} {
  global build corners flow_dir
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $build/$name
  exec [info nameofexecutable] -no_splash -exit -log $build/${name}_extract.log $flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

# Each cell's master, place and orientation.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The name of a pin for STA's commands: brackets in the instance's name are escaped,
# while a bus pin's index stays as it is.
proc sta_pin_name {iterm} {
  set inst_name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  return "$inst_name/[[$iterm getMTerm] getName]"
}

# CLOCK FANOUT
# Liberty's fanout limit of 8 binds clock nets too. The tree builder's H-tree for a
# small gated domain can skip levels: in run partition-signoff-5 both first-level
# buffers of u_trigger_queue.entry_clk drove 16 buffers each. Such a net's loads are
# split by x into groups of at most the limit, each behind a buffer of the driver's
# master at the group's centre. Every load of the net gains the same stage, so the
# skew below the net is kept.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    set fanout [llength $loads]
    if {$fanout <= $limit} continue
    set groups [expr {($fanout + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "clock net [$net getName] has $fanout loads, more than one level of buffers can split"
    }
    set loads [lsort -integer -index 0 $loads]
    set master [[$driver getInst] getMaster]
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * $fanout / $groups}]
      set last [expr {($group + 1) * $fanout / $groups - 1}]
      set members [lrange $loads $first $last]
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
      }
      set location [list [expr {double($x) / [llength $members] / $units}] [expr {double($y) / [llength $members] / $units}]]
      set pins [get_pins [lmap member $members {sta_pin_name [lindex $member 2]}]]
      insert_buffer -buffer_cell [$master getName] -load_pins $pins -location $location \
        -buffer_name clksplit_$count -net_name clksplit_$count
      incr count
    }
    puts "eco: clock net [$net getName]: $fanout loads split into $groups groups"
  }
  return $count
}

# SLOW PINS
# A buffer of the given master beside each pin, as the only load of its new net.
proc buffer_pins {pins master prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]]
    insert_buffer -buffer_cell $master -load_pins $pin -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_$count
    puts "eco: $master beside [get_full_name $pin]"
    incr count
  }
  return $count
}

# An SRAM address pin stayed over its slew limit after every repair (u_matrix_sram
# A_ADDR[2], 0.63 ns against 0.60 at the slow corner, run partition-signoff-5 and the
# trial of run partition-eco-4): repair_design left its buffer and wire as they were.
# Each macro input over its limit gets a buffer of its own beside it.
proc macro_pins_over_slew {} {
  global build
  set file $build/reports/eco.macro_slew.txt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      lappend pins [get_pins [sta_pin_name $iterm]]
    }
  }
  return $pins
}

# Sign-off holds clock pins to 150 ps of slew at the typical corner. One flop on a
# branch net of a gated window clock read 152 ps there and 189 ps at the slow corner,
# the next 180 ps at the slow corner (trial of run partition-eco-4). A flop whose clock
# pin passes 175 ps at the worst corner gets a clock buffer of its own beside it, which
# moves its clock by one stage. The SRAMs' clock pins are left as the tree placed
# them, ahead of their registers.
proc clock_pins_over_slew {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# A slow clock pin whose driver is a buffer below sg13g2_buf_16 first gets that
# driver sized up: a buffer beside the flop moved two registers behind a trim buffer
# 0.24 ns later, past sign-off's port skew (run partition-signoff-8). A sized driver
# keeps its wires, so the extraction still times it.
proc size_clock_drivers {pins} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set drivers [dict create]
  foreach pin $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    dict set drivers [$inst getName] [lindex $sizes [expr {$index + 1}]]
  }
  dict for {name master} $drivers {
    replace_cell $name $master
    puts "eco: clock driver $name sized to $master"
  }
  return [dict size $drivers]
}

# EARLY LOCKUP LATCHES
# The scan stitching hangs each lockup latch on its chain's clock net where it
# finds it, and the tree leaves it there: scan_lockup_1_3, which sign-off counts
# among the port registers, arrived 0.502 ns ahead of their mean, over the 0.5 ns
# limit (run partition-signoff-11). A lockup latch more than the limit ahead of its
# clock's register mean gets a buffer beside its clock pin.
proc early_lockup_pins {limit} {
  set pins {}
  foreach clock [get_clocks *] {
    set name [get_property $clock name]
    set arrivals [register_clock_arrivals $name]
    if {[llength $arrivals] == 0} continue
    set mean [mean $arrivals]
    set source [clock_source_arrival $name]
    foreach pin [get_pins -quiet scan_lockup_*/GATE_N] {
      set arrival [clock_pin_arrival $pin $name]
      if {$arrival ne "" && $arrival - $source < $mean - $limit} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# OVERLOADED DRIVERS
# repair_design times the nets by wire load here, since the extraction is read as
# SPEF, so it does not see a long net: an sg13g2_nor2_2 drove 386 fF against its
# 300 fF through every round (runs partition-signoff-9 and -10). Each driver whose
# pin, or one of whose loads, is over its capacitance or slew limit on the extraction
# gets a buffer beside it that takes over its loads.
proc buffer_overloaded_drivers {master} {
  global build
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set file $build/reports/eco.overloaded.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [[[$driver getInst] getMaster] isBlock]} continue
    dict set drivers [$net getName] $driver
  }
  set count 0
  dict for {name driver} $drivers {
    set box [$driver getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]]
    insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins [sta_pin_name $driver]]] -location $location \
      -buffer_name overload_$count -net_name overload_$count
    puts "eco: $master after [[$driver getInst] getName] on $name"
    incr count
  }
  return $count
}

# SLOW DRIVERS
# A gate that has no larger size can drive a long net slowly and still within its
# slew limit: on the configuration read path an sg13g2_o21ai_1 drove 90 fF at 1.36 ns
# of slew, 1.17 ns of delay, after every repair (run partition-route-9). On each path
# that fails setup, a cell output slower than the limit gets a buffer beside it that
# takes over all its loads. Returns the number of buffers.
proc buffer_slow_drivers {slew_limit master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set drivers [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} continue
      if {[get_property $pin slew_max] > $slew_limit} {
        dict set drivers $name $pin
      }
    }
  }
  set count 0
  dict for {name pin} $drivers {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $master -net $net -location $location \
      -buffer_name slow_driver_$count -net_name slow_driver_$count
    puts "eco: $master after $name ([format %.3f [get_property $pin slew_max]] ns)"
    incr count
  }
  return $count
}

# EARLY BRANCHES
# The tree stage balances the branches on placement estimates, and on the extraction a
# gated branch can still come 0.4 ns ahead of the registers' bulk: the configuration
# port's active clock gate drove its 414 um of Metal5 faster than estimated, and its
# 137 registers arrived at 2.04 to 2.16 ns for a mean of 2.51 (run partition-clock-1).
# Every register more than the window ahead of its clock's latest register is delayed
# by one buffer per pass. The buffer goes in front of the highest pin of the tree whose
# registers all stay within the latest arrival after one more stage, so that a whole
# gated branch gets one buffer before its gate and a leaf net one in front of its
# early registers. A buffer for one pin is the smaller master, one for several the
# larger, to keep the registers' clock slew. Returns the number of buffers.
proc delay_early_branches {clock window masters passes} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  # One stage at the slow corner, with margin, against an overshoot past the latest
  set stage 0.15
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set arrival [clock_pin_arrival $pin $clock]
      if {$arrival ne ""} {
        dict set arrivals $iterm $arrival
      }
    }
    set latest [lmax [dict values $arrivals]]
    set bound [expr {$latest - $window}]

    # Earliest and latest register below each pin of the tree. The SRAMs' clock pins
    # keep their place ahead of the registers, so no pin above one is delayed.
    set low [dict create]
    set high [dict create]
    set parent [dict create]
    set sinks $arrivals
    foreach pin [sram_clock_pins $clock] {
      dict set sinks [sta::sta_to_db_pin $pin] 1e3
    }
    dict for {iterm arrival} $sinks {
      set pin $iterm
      while {1} {
        if {![dict exists $low $pin] || $arrival < [dict get $low $pin]} {
          dict set low $pin $arrival
        }
        if {![dict exists $high $pin] || $arrival > [dict get $high $pin]} {
          dict set high $pin $arrival
        }
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [[$driver getInst] getMaster]
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
          if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
          set name [[$candidate getMTerm] getName]
          if {$name eq "CLK" || ($name eq "A" && [string match sg13g2_buf_* [$cell getName]])} {
            set input $candidate
          }
        }
        if {$input eq ""} break
        dict set parent $pin $input
        set pin $input
      }
    }

    # The highest pin above each early register that can take one more stage
    set chosen [dict create]
    dict for {iterm arrival} $arrivals {
      if {$arrival >= $bound} continue
      set pin $iterm
      set best ""
      while {[dict get $high $pin] + $stage <= $latest && [dict get $low $pin] < $bound} {
        set best $pin
        if {![dict exists $parent $pin]} break
        set pin [dict get $parent $pin]
      }
      if {$best ne ""} {
        dict set chosen $best 1
      }
    }

    # One buffer per net, at the centre of its chosen pins
    set groups [dict create]
    foreach pin [dict keys $chosen] {
      dict lappend groups [[$pin getNet] getName] $pin
    }
    dict for {name pins} $groups {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / $units / [llength $pins]}]
        set y [expr {$y + double($pin_y) / $units / [llength $pins]}]
      }
      set master [lindex $masters [expr {[llength $pins] > 1}]]
      insert_buffer -buffer_cell $master -load_pins [lmap pin $pins {sta::find_pin [$pin getName]}] \
        -location [list $x $y] -buffer_name clock_delay -net_name clock_delay_net
      incr added
    }
    puts "eco: $clock pass $pass: latest [format %.3f $latest] ns, [dict size $chosen] pins in [dict size $groups] groups delayed"
    if {[dict size $groups] == 0} break
  }
  return $added
}

# LATE CAPTURE
# With the registers' spread cut to the window, the configuration read path lost the
# 0.1 ns by which its capture registers had come after the mean, and missed setup by
# 0.199 ns at sign-off on cfg_addr[0] to cfg_rdata[4] (run partition-clock-1). A
# register that still misses the margin after sizing gets one clock buffer in front,
# where its arrival stays within the latest after one more stage, and its own paths
# keep the stage as setup slack and as hold slack. Returns the number of buffers.
proc delay_failing_captures {clock margin masters} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set stage 0.15
  sta::worst_slack_cmd max
  set latest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [clock_pin_arrival $pin $clock]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  # The path ends are read before any other query, which would leave them stale.
  set endpoints [lmap end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    get_property $end endpoint
  }]
  set groups [dict create]
  foreach endpoint $endpoints {
    set inst [$endpoint instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} continue
    set clock_pin [lindex [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] 0]
    if {$clock_pin eq ""} continue
    set arrival [clock_pin_arrival $clock_pin $clock]
    if {$arrival eq "" || $arrival + $stage > $latest} continue
    set room 1
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $stage + $margin} {
        set room 0
      }
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $stage} {
        set room 0
      }
    }
    if {!$room} continue
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict set groups [[$iterm getNet] getName] $iterm 1
  }
  dict for {name members} $groups {
    set pins [dict keys $members]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [$pin getAvgXY] found pin_x pin_y
      set x [expr {$x + double($pin_x) / $units / [llength $pins]}]
      set y [expr {$y + double($pin_y) / $units / [llength $pins]}]
    }
    set master [lindex $masters [expr {[llength $pins] > 1}]]
    insert_buffer -buffer_cell $master -load_pins [lmap pin $pins {sta::find_pin [$pin getName]}] \
      -location [list $x $y] -buffer_name capture_delay -net_name capture_delay_net
    puts "eco: $master in front of [llength $pins] capture registers on $name"
  }
  return [dict size $groups]
}

# CONGESTED GUIDES
# The guides that global routing marked congested, which detailed routing refuses.
proc congested_guides {} {
  set guides {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend guides $guide
      }
    }
  }
  return $guides
}

# Each congested guide is written again without the mark, with its layers, box and
# flags. Returns the number of guides.
proc clear_guide_congestion {} {
  set guides [congested_guides]
  foreach guide $guides {
    set net [$guide getNet]
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    set box [$guide getBox]
    set jumper [$guide isJumper]
    set term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $term
  }
  return [llength $guides]
}

# Slew, capacitance, setup and hold repair, legalization, and the wires taken off
# every net of a cell that is new, moved or changed. The first round also splits clock
# nets over the fanout limit and buffers slow pins; the last round repairs no slew or
# capacitance. Returns the number of nets to route again.
proc repair_on_routes {first last} {
  global build hold_margin flow_dir signal_layers clock_layers layer_adjustments electrical_margin
  set block [ord::get_db_block]
  remove_fillers
  # Incremental global routing gives the new and moved cells' nets their guides, with
  # the route stage's layers and reserves.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  source $flow_dir/channels.tcl
  global_route -start_incremental -allow_congestion
  set before [cell_places]
  report_check_types -max_slew -max_capacitance -violators > $build/reports/eco.electrical_before.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/eco.hold_before.txt
  # Every round but the last, whose new buffers no later round would time. From the
  # second round on, the earlier rounds' buffers are timed with their wires, and a
  # slow clock pin below them gets its driver sized up.
  if {!$last && [info exists ::eco_clock_window]} {
    foreach clock [tree_clocks] {
      puts "eco: buffers at early branches of $clock: [delay_early_branches $clock $::eco_clock_window $::eco_clock_buffers 3]"
    }
    if {!$first} {
      for {set step 0} {$step < 3} {incr step} {
        if {[size_clock_drivers [clock_pins_over_slew 0.175]] == 0} break
      }
    }
  }
  if {$first} {
    puts "eco: clock buffers added for the fanout limit: [split_clock_fanout 8]"
    puts "eco: buffers at macro inputs over their slew limit: [buffer_pins [macro_pins_over_slew] sg13g2_buf_4 macro_slew]"
    for {set step 0} {$step < 3} {incr step} {
      if {[size_clock_drivers [clock_pins_over_slew 0.175]] == 0} break
    }
    puts "eco: buffers at slow clock pins: [buffer_pins [clock_pins_over_slew 0.175] sg13g2_buf_8 clock_slew]"
    puts "eco: buffers at early lockup latches: [buffer_pins [early_lockup_pins $::early_lockup_limit] sg13g2_buf_4 early_lockup]"
  }
  # The margins are those of the route stage's repair: sign-off's extraction is read
  # here, so they only keep the pins clear of the limits. The last round leaves out
  # this repair, whose new buffers it could not time: a fanout buffer of a second
  # and last round drove 295 fF from an sg13g2_buf_1 and missed setup by 0.511 ns
  # once routed (run partition-route-10). The last round sizes cells only, and its
  # sizing sees the earlier rounds' buffers on their extraction.
  if {!$last} {
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    puts "eco: buffers after overloaded drivers: [buffer_overloaded_drivers sg13g2_buf_8]"
  }
  # Setup by sizing only: a sized cell keeps its nets, so the extraction still times
  # them, while a new buffer's net would have no wire load until the next round.
  # Every buffer stays, since the port buffers must. The margin covers the reroute
  # that follows: the last round of run partition-route-13 repaired res_data[1] to
  # +0.041 ns and sign-off read -0.056 ns on the rerouted database (run
  # partition-signoff-8).
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -max_utilization 80 \
    -skip_buffering -skip_buffer_removal
  # The last round delays capture registers too: the second ECO of run partition-clock-1
  # began its last round at -0.251 ns on cfg_rdata[4] after a third round at the margin,
  # and sizing alone left -0.072 ns. A buffer beside one register drives a short net,
  # so the round's timing without its wire is close.
  if {[info exists ::eco_clock_window]} {
    foreach clock [tree_clocks] {
      puts "eco: capture registers of $clock delayed: [delay_failing_captures $clock $::eco_capture_margin $::eco_clock_buffers]"
    }
  }
  if {$first} {
    puts "eco: buffers after slow drivers on failing paths: [buffer_slow_drivers 0.8 sg13g2_buf_8]"
  }
  # In shift the test clock may reach the two clock pins 0.25 ns apart, which every
  # input path loses. Repaired in the functional mode alone, seven input paths to the
  # configuration port missed shift-mode hold by up to 0.100 ns at the fast corner
  # (run partition-signoff-9), so clk_core carries that spread while hold is repaired.
  if {[info exists ::eco_shift_allowance]} {
    set_clock_latency -source -early [expr {-$::eco_shift_allowance}] [get_clocks clk_core]
    set_clock_latency -source -late $::eco_shift_allowance [get_clocks clk_core]
  }
  repair_hold_behind_ports -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 5
  if {[info exists ::eco_shift_allowance]} {
    unset_clock_latency -source [get_clocks clk_core]
  }
  detailed_placement
  place_pin_diodes
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  puts "eco: guides marked congested after incremental global routing: [llength [congested_guides]]"
  set after [cell_places]
  set nets [dict create]
  set changed 0
  dict for {name place} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    incr changed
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
  puts "eco: repair: $changed cells new, moved or changed, [dict size $nets] nets to route again"
  return [dict size $nets]
}
