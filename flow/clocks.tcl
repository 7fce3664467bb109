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

# Rising clock arrival at each register clock pin of one clock, SRAMs left out,
# counted from the clock port, so that the port's source latency is left out.
proc register_clock_arrivals {clock} {
  sta::worst_slack_cmd max
  set source [clock_pin_arrival [sta::find_pin $clock] $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} continue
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

# Insertion delay, skew and SRAM lead per domain at the slow corner
proc report_clock_tree {stage} {
  global build
  set figures {}
  set all_flops {}
  foreach clock {clk_core clk_smp} {
    set flops [register_clock_arrivals $clock]
    set source [clock_pin_arrival [sta::find_pin $clock] $clock]
    set srams {}
    foreach pin [sram_clock_pins $clock] {
      lappend srams [expr {[clock_pin_arrival $pin $clock] - $source}]
    }
    set flop_max [tcl::mathfunc::max {*}$flops]
    set flop_min [tcl::mathfunc::min {*}$flops]
    set flop_mean [mean $flops]
    lappend all_flops {*}$flops
    dict set figures ${clock}_sinks [llength $flops]
    dict set figures ${clock}_insertion_ns [format %.3f $flop_max]
    dict set figures ${clock}_mean_ns [format %.3f $flop_mean]
    dict set figures ${clock}_skew_ns [format %.3f [expr {$flop_max - $flop_min}]]
    if {[llength $srams] > 0} {
      dict set figures ${clock}_sram_lead_ns [format %.3f [expr {$flop_mean - [tcl::mathfunc::max {*}$srams]}]]
      dict set figures ${clock}_sram_lead_max_ns [format %.3f [expr {$flop_mean - [tcl::mathfunc::min {*}$srams]}]]
    }
  }
  dict set figures domain_offset_ns [format %.3f [expr {[dict get $figures clk_core_mean_ns] - [dict get $figures clk_smp_mean_ns]}]]
  dict set figures both_skew_ns [format %.3f [expr {[tcl::mathfunc::max {*}$all_flops] - [tcl::mathfunc::min {*}$all_flops]}]]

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
  report_clock_latency -scenes slow -digits 3 > $build/reports/$stage.latency.txt
}
