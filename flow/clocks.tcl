# Latest rising clock arrival at a pin, over clock paths only. The data paths that
# reach a gated clock pin are left out.
proc clock_pin_arrival {pin clock} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp " $clock \\^ \\(clock prop" [$path tag]]} continue
    set time [expr {1e9 * [$path arrival]}]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

proc sram_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */*_CLK] {
    if {![string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} continue
    if {[string match *BIST* [get_property $pin name]]} continue
    set names [lmap object [get_property $pin clocks] {get_property $object name}]
    if {$clock ni $names} continue
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the hardened blocks that one clock reaches
proc block_clock_pins {clock} {
  global hard_blocks
  set pins {}
  foreach block $hard_blocks {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $block"]] {
      set names [lmap object [get_property $pin clocks] {get_property $object name}]
      if {$clock in $names} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The block's own insertion delay at one clock pin, {min max} in ns, from the
# min_clock_tree_path and max_clock_tree_path arcs of its Liberty view at the session's
# first corner, the slow one in the stages. The view is written without derates, so the
# stages' late derate is applied here, as it is to every other arrival in these figures.
proc block_latency {block pin} {
  global block_latencies corners
  if {![info exists block_latencies($block,$pin)]} {
    set lib [open $::env(BLOCK_VIEWS)/${block}_[lindex $corners 0].lib]
    set text [read $lib]
    close $lib
    set start [string first "pin(\"$pin\")" $text]
    set latency {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set arc [string first "timing_type : $type" $text $start]
      if {$start < 0 || $arc < 0 || ![regexp -start $arc {cell_rise[^\{]*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
        error "$block/$pin has no $type in its Liberty view"
      }
      lappend latency [expr {1.05 * $value}]
    }
    set block_latencies($block,$pin) $latency
  }
  return $block_latencies($block,$pin)
}

# Arrival of a clock at its port, from which every arrival in these figures counts, so
# that the port's driving cell and source latency are left out. The divided clock
# counts from the clk_core port.
proc clock_source_arrival {clock} {
  set source [get_property [get_clocks $clock] sources]
  if {![get_property $source is_port]} {
    set source [get_ports clk_core]
    set clock clk_core
  }
  return [clock_pin_arrival [sta::find_pin [get_full_name $source]] $clock]
}

# Registers that drive the source of a generated clock, such as a divider. They are the
# root of that clock rather than sinks of their own.
proc clock_dividers {} {
  global clock_dividers
  if {[info exists clock_dividers]} {
    return $clock_dividers
  }
  set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
  set clock_dividers {}
  foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[get_property $source is_port]} continue
    foreach pin [get_pins -of_objects [$source instance] -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[get_full_name [$driver instance]] in $registers} {
          lappend clock_dividers [get_full_name [$driver instance]]
        }
      }
    }
  }
  return $clock_dividers
}

# Rising clock arrival at each register clock pin of one clock, counted from the clock
# port. Macros, hardened blocks and dividers are left out.
proc register_clock_arrivals {clock} {
  sta::worst_slack_cmd max
  set source [clock_source_arrival $clock]
  set dividers [clock_dividers]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || [get_full_name [$pin instance]] in $dividers} continue
    set arrival [clock_pin_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend arrivals [expr {$arrival - $source}]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc lmin {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc lmax {values} {
  return [tcl::mathfunc::max {*}$values]
}

# Clocks that reach registers or blocks; a clock forwarded on an output port is left out.
proc tree_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} continue
    lappend clocks [get_property $clock name]
  }
  return $clocks
}

# Insertion delay, skew and SRAM lead per domain at the slow corner. At a level with
# hardened blocks, each domain also gets the arrivals at the blocks' clock pins, and
# those plus the blocks' own insertion delay, which together with the level's own
# registers give the flat insertion delay and skew.
proc report_clock_tree {stage} {
  global build corners
  sta::worst_slack_cmd max
  set figures {}
  set all_flops {}
  set block_windows {}
  foreach clock [tree_clocks] {
    set source [clock_source_arrival $clock]
    set flops [register_clock_arrivals $clock]
    set srams {}
    foreach pin [sram_clock_pins $clock] {
      lappend srams [expr {[clock_pin_arrival $pin $clock] - $source}]
    }
    if {[llength $flops] > 0} {
      set flop_mean [mean $flops]
      lappend all_flops {*}$flops
      dict set figures ${clock}_sinks [llength $flops]
      dict set figures ${clock}_insertion_ns [format %.3f [lmax $flops]]
      dict set figures ${clock}_mean_ns [format %.3f $flop_mean]
      dict set figures ${clock}_skew_ns [format %.3f [expr {[lmax $flops] - [lmin $flops]}]]
      if {[llength $srams] > 0} {
        dict set figures ${clock}_sram_lead_ns [format %.3f [expr {$flop_mean - [lmax $srams]}]]
        dict set figures ${clock}_sram_lead_max_ns [format %.3f [expr {$flop_mean - [lmin $srams]}]]
      }
    }

    set pins {}
    set lows {}
    set highs {}
    set middles {}
    foreach pin [block_clock_pins $clock] {
      set arrival [expr {[clock_pin_arrival $pin $clock] - $source}]
      lassign [block_latency [get_property [$pin instance] ref_name] [get_property $pin lib_pin_name]] low high
      lappend pins $arrival
      lappend lows [expr {$arrival + $low}]
      lappend highs [expr {$arrival + $high}]
      lappend middles [expr {$arrival + ($low + $high) / 2}]
      dict set block_windows [get_full_name [$pin instance]] $clock [list $arrival $low $high]
    }
    if {[llength $pins] == 0} continue
    set flat_low [lmin [concat $lows $flops]]
    set flat_high [lmax [concat $highs $flops]]
    dict set figures ${clock}_block_pin_min_ns [format %.3f [lmin $pins]]
    dict set figures ${clock}_block_pin_max_ns [format %.3f [lmax $pins]]
    dict set figures ${clock}_block_min_ns [format %.3f [lmin $lows]]
    dict set figures ${clock}_block_max_ns [format %.3f [lmax $highs]]
    dict set figures ${clock}_block_mid_ns [format %.3f [mean $middles]]
    dict set figures ${clock}_flat_insertion_ns [format %.3f $flat_high]
    dict set figures ${clock}_flat_skew_ns [format %.3f [expr {$flat_high - $flat_low}]]
    if {[llength $flops] > 0} {
      dict set figures ${clock}_flat_offset_ns [format %.3f [expr {$flop_mean - [mean $middles]}]]
    }
    if {[llength $srams] > 0} {
      dict set figures ${clock}_sram_min_ns [format %.3f [lmin $srams]]
      dict set figures ${clock}_sram_max_ns [format %.3f [lmax $srams]]
    }
  }
  if {[dict exists $figures clk_smp_mean_ns]} {
    dict set figures domain_offset_ns [format %.3f [expr {[dict get $figures clk_core_mean_ns] - [dict get $figures clk_smp_mean_ns]}]]
    dict set figures both_skew_ns [format %.3f [expr {[lmax $all_flops] - [lmin $all_flops]}]]
  }

  # Inside each block the crossing registers see the difference of its two pins, and
  # together the spread of both windows.
  set offsets {}
  set both {}
  dict for {inst clocks} $block_windows {
    if {![dict exists $clocks clk_core] || ![dict exists $clocks clk_smp]} continue
    lassign [dict get $clocks clk_core] core_pin core_low core_high
    lassign [dict get $clocks clk_smp] smp_pin smp_low smp_high
    lappend offsets [expr {$core_pin - $smp_pin}]
    lappend both [expr {max($core_pin + $core_high, $smp_pin + $smp_high) - min($core_pin + $core_low, $smp_pin + $smp_low)}]
  }
  if {[llength $offsets] > 0} {
    dict set figures block_pin_offset_min_ns [format %.3f [lmin $offsets]]
    dict set figures block_pin_offset_max_ns [format %.3f [lmax $offsets]]
    dict set figures block_both_skew_ns [format %.3f [lmax $both]]
  }

  # A forwarded clock against the block registers of the clock that drives its port
  foreach clock [all_clocks] {
    set port [get_property $clock sources]
    if {![get_property $port is_port] || [get_property $port direction] ne "output"} continue
    set port_name [get_full_name $port]
    set arrival [expr {[clock_pin_arrival [sta::find_pin $port_name] [get_property $clock name]] - [clock_source_arrival clk_core]}]
    dict set figures ${port_name}_ns [format %.3f $arrival]
    set driver [sta::find_pin [[[[[ord::get_db_block] findBTerm $port_name] getNet] getFirstOutput] getName]]
    foreach master [lmap object [get_property $driver clocks] {get_property $object name}] {
      if {[dict exists $figures ${master}_block_mid_ns]} {
        dict set figures ${port_name}_lag_ns [format %.3f [expr {$arrival - [dict get $figures ${master}_block_mid_ns]}]]
        dict set figures ${port_name}_lag_min_ns [format %.3f [expr {$arrival - [dict get $figures ${master}_block_max_ns]}]]
        dict set figures ${port_name}_lag_max_ns [format %.3f [expr {$arrival - [dict get $figures ${master}_block_min_ns]}]]
      }
    }
  }

  # Hold buffers are the resizer's hold* instances.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [standard_cells] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  dict set figures hold_buffers $hold_count
  dict set figures hold_area_um2 [format %.0f $hold_area]
  dict set figures hold_share_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

  set out [open $build/reports/$stage.clocks w]
  dict for {key value} $figures {
    puts $out "$key $value"
    puts "METRIC $stage $key $value"
  }
  close $out
  report_clock_latency -scenes [lindex $corners 0] -digits 3 > $build/reports/$stage.latency.txt
}

# LEAF TRIM
# The tree builder balances gated branches against free ones only coarsely, so whole
# leaf nets arrive early (the window gate's branch in the partition, 0.4 ns ahead of the
# latest leaves). A buffer goes in front of each leaf net whose earliest register lies
# more than the window ahead of the clock's latest register, and a second one where
# the first is not enough. The latest arrival is left as it is.
proc trim_early_leaves {clock window buffer_cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set dividers [clock_dividers]
  set trimmed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set new_buffers {}
    sta::worst_slack_cmd max
    set leaves [dict create]
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [$inst getName] in $dividers} continue
      set arrival [clock_pin_arrival $pin $clock]
      if {$arrival eq ""} continue
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [[$iterm getNet] getName] [list $arrival $iterm]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    set bound [expr {$latest - $window}]
    set added 0
    dict for {name sinks} $leaves {
      # Only the early registers move behind the new buffer. The net's other loads,
      # which may be the tree's own buffers, stay where they are.
      set loads {}
      foreach sink $sinks {
        lassign $sink arrival iterm
        if {$arrival < $bound - 0.02} {
          lappend loads [sta::find_pin [$iterm getName]]
        }
      }
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength $loads] == 0} continue
      # The buffer stands at the centre of the registers that it drives. At the
      # driver's place, a trim buffer on a level-6 net of the partition drove
      # 0.12 pF to three registers spread over the net, with 0.39 ns of slew, and
      # the ECO's slew buffer behind it put them 0.57 ns after the mean (run
      # partition-signoff-8).
      set x 0.0
      set y 0.0
      foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
        set x [expr {$x + double($load_x) / $units / [llength $loads]}]
        set y [expr {$y + double($load_y) / $units / [llength $loads]}]
      }
      # Escapes in the net's name would reach the SPEF (STA-1670 on "slot\_0\_").
      set label [string map {/ _ . _ \[ _ \] _ \\ {}} $name]_trim
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
        -buffer_name $label -net_name $label
      # insert_buffer appends a number to the names that it is given, so the new
      # buffer is found as the driver of a load that it took.
      lappend new_buffers [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
      incr added
    }
    puts "$clock leaf trim pass $pass: latest [format %.3f $latest] ns, $added leaf nets trimmed"
    incr trimmed $added
    if {$added == 0} break
    estimate_parasitics -placement
    puts "$clock leaf trim pass $pass: [size_trim_buffers $new_buffers] buffers sized up for slew"
  }
  return $trimmed
}

# A trim buffer whose output slew exceeds trim_slew at the first corner is sized up
# along trim_sizes, so that the registers behind it are delayed by a buffer stage
# and not by a slow edge.
proc size_trim_buffers {drivers} {
  global trim_sizes trim_slew
  set sized 0
  foreach step [lrange $trim_sizes 1 end] {
    set changed 0
    foreach driver $drivers {
      set inst [$driver getInst]
      set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
      if {[get_property $pin slew_max] <= $trim_slew} continue
      set index [lsearch -exact $trim_sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $trim_sizes] - 1} continue
      replace_cell [$inst getName] [lindex $trim_sizes [expr {$index + 1}]]
      incr changed
    }
    if {$changed == 0} break
    incr sized $changed
    estimate_parasitics -placement
  }
  return $sized
}
