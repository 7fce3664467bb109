if {[catch {
  source [file join [file dirname [info script]] load.tcl]

  # Latest arrival of each clock's rising source edge at a pin, over clock paths only,
  # in ns, as {clock {time entry}}. Both pin edges are searched, so that a pin behind an
  # inverter is found too. The entry is the pin of the latest path that is one of the
  # partitions' clock inputs.
  proc clock_arrivals {pin} {
    global entry_pins
    set found {}
    foreach edge {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {1e9 * [$path arrival]}]
        if {[dict exists $found $clock] && $time <= [lindex [dict get $found $clock] 0]} continue
        set entry ""
        foreach other [$path pins] {
          if {[dict exists $entry_pins [get_full_name $other]]} {
            set entry [get_full_name $other]
          }
        }
        dict set found $clock [list $time $entry]
      }
      $paths finish
    }
    return $found
  }

  proc region {name} {
    if {[regexp {^(u_partition_\d+)/} $name -> partition]} {
      return $partition
    }
    return top
  }

  # A clock gate or the divider passes a clock on, so it is a node of the tree and
  # not one of its sinks. The divider's output reaches the clock network only through
  # the sample clock's mux, on whose output clk_smp is defined, so the search follows
  # the output through a few gates to a pin where a clock is defined. In shift no clock
  # is defined there, and the mux passes the test clock instead, so a gate's output
  # that carries a clock ends the search too. The divider is then a node of the tree in
  # both modes, which the flow keeps out of the scan chains. A register that only feeds
  # a clock gate's enable stays a sink, since the gate's output depends on its clock
  # pin alone.
  set clock_sources {}
  foreach defined_clock [all_clocks] {
    foreach defined_pin [get_property $defined_clock sources] {
      dict set clock_sources [get_full_name $defined_pin] 1
    }
  }
  proc passes_clock {pin} {
    global clock_sources
    set front [list [lindex [$pin vertices] 0]]
    for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach vertex $front {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {$depth == 0 && [$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
          if {$depth > 0 && [$edge role] ne "combinational" && [$edge role] ne "wire"} continue
          if {($depth == 0 && [sta::is_clock [$edge to_pin]])
              || ($depth > 0 && [$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]])
              || [dict exists $clock_sources [get_full_name [$edge to_pin]]]} {
            $edges finish
            return 1
          }
          lappend next [$edge to]
        }
        $edges finish
      }
      set front $next
    }
    return 0
  }

  # DOMAINS AND PORTS
  # clk_smp is divided from clk_core in the top, so its insertion counts from that port.
  switch $::env(FLAT_MODE) {
    func {
      set domains {clk_core clk_smp clk_apb clk_ro}
      set ports {clk_core clk_core clk_smp clk_core clk_apb clk_apb clk_ro clk_ro}
      set port_clocks {clk_core clk_core clk_apb clk_apb clk_ro clk_ro}
    }
    shift {
      set domains {clk_scan}
      set ports {clk_scan clk_core}
      set port_clocks {clk_core clk_scan}
    }
  }

  # SINKS
  set sram_pins {}
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || ![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {[string match *_CLK $name] && ![string match *BIST* $name]} {
        lappend sram_pins $pin
      }
    }
  }
  set registers {}
  set clock_pin {}
  set generators 0
  # In shift, a divider that a scan chain runs through shifts with its neighbours, so
  # it stays a sink there: its scan input comes from another register.
  proc in_chain {pin} {
    set instance [$pin instance]
    set scan_pin [get_pins -quiet [get_full_name $instance]/SCD]
    if {$scan_pin eq ""} {
      return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $scan_pin] -filter "direction == output"] {
      if {[get_full_name [$driver instance]] ne [get_full_name $instance]} {
        return 1
      }
    }
    return 0
  }
  foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
    if {[passes_clock $pin] && !($::env(FLAT_MODE) eq "shift" && [in_chain $pin])} {
      incr generators
      continue
    }
    lappend registers $pin
    dict set clock_pin [get_full_name [$pin instance]] [get_full_name $pin]
  }
  record clock_passing_cells $generators

  # ENTRIES
  # A hierarchical pin has no timing node, so a partition's clock tree is counted from
  # the inputs of the cells on its clock pins' nets inside the partition.
  set entry_pins {}
  foreach partition $partitions {
    foreach pin_name {clk_core clk_smp} {
      foreach pin [get_pins -of_objects [get_nets $partition/$pin_name]] {
        if {[$pin is_leaf] && [$pin is_load]} {
          dict set entry_pins [get_full_name $pin] $partition
        }
      }
    }
  }
  record entry_pins [dict size $entry_pins]

  # ARRIVALS
  # The path iterators read the timing graph as it stands, so it is updated first.
  sta::worst_slack_cmd max
  set arrival {}
  set entry_of {}
  set unclocked {}
  foreach pin $registers {
    set name [get_full_name $pin]
    set times [clock_arrivals $pin]
    if {[dict size $times] == 0} {
      lappend unclocked $name
    }
    dict for {clock found} $times {
      dict set arrival $clock $name [lindex $found 0]
      dict set entry_of $clock $name [lindex $found 1]
    }
  }
  record register_pins [llength $registers]
  if {[llength $unclocked] > 0} {
    problem "[llength $unclocked] register clock pins have no propagated clock, first [lindex $unclocked 0]"
  }
  set sram_arrival {}
  foreach pin $sram_pins {
    set name [get_full_name $pin]
    dict for {clock found} [clock_arrivals $pin] {
      dict set sram_arrival $clock $name [lindex $found 0]
      dict set entry_of $clock $name [lindex $found 1]
    }
  }
  record sram_pins [llength $sram_pins]

  dict for {clock port} $ports {
    set times [clock_arrivals [sta::find_pin $port]]
    set port_clock [dict get $port_clocks $port]
    if {![dict exists $times $port_clock]} {
      problem "no arrival of $port_clock at port $port"
      continue
    }
    dict set source $clock [lindex [dict get $times $port_clock] 0]
  }

  proc spread {times} {
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] [format %.3f $low] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
  }

  # DOMAINS
  foreach clock $domains {
    if {![dict exists $arrival $clock]} {
      problem "no register is clocked by $clock"
      continue
    }
    set times [dict get $arrival $clock]
    lassign [spread $times] count low high skew
    record domain $clock all $count $low $high $skew
    foreach level [concat top $partitions] {
      set part [dict filter $times script {name time} {expr {[region $name] eq $level}}]
      if {[dict size $part] > 0} {
        record domain $clock $level {*}[spread $part]
      }
    }
    if {[dict exists $sram_arrival $clock]} {
      record sram $clock all {*}[spread [dict get $sram_arrival $clock]]
    }
    record skew $clock $skew
    if {[dict exists $source $clock]} {
      record insertion_port $clock [format %.3f [expr {$high - [dict get $source $clock]}]]
      if {[dict exists $sram_arrival $clock]} {
        set sram_high [tcl::mathfunc::max {*}[dict values [dict get $sram_arrival $clock]]]
        record sram_insertion_port $clock [format %.3f [expr {$sram_high - [dict get $source $clock]}]]
      }
    }
  }

  # INSERTION INSIDE THE PARTITIONS
  # Each sink is counted from the entry on its own latest clock path.
  set entry_time {}
  proc inside {clock times partition} {
    global entry_of entry_time
    set delays {}
    set lost {}
    dict for {name time} $times {
      if {[region $name] ne $partition} continue
      set entry [dict get $entry_of $clock $name]
      if {$entry eq ""} {
        lappend lost $name
        continue
      }
      if {![dict exists $entry_time $clock $entry]} {
        set found [clock_arrivals [sta::find_pin $entry]]
        dict set entry_time $clock $entry [expr {[dict exists $found $clock] ? [lindex [dict get $found $clock] 0] : ""}]
      }
      set start [dict get $entry_time $clock $entry]
      if {$start eq ""} {
        lappend lost $name
        continue
      }
      lappend delays [expr {$time - $start}]
    }
    return [list $delays $lost]
  }

  foreach clock $domains {
    if {![dict exists $arrival $clock]} continue
    foreach partition $partitions {
      lassign [inside $clock [dict get $arrival $clock] $partition] delays lost
      if {[llength $lost] > 0} {
        problem "[llength $lost] $clock sinks of $partition have no clock path through its clock pins, first [lindex $lost 0]"
      }
      if {[llength $delays] == 0} {
        if {$clock ni {clk_apb clk_ro}} {
          problem "no register of $partition is clocked by $clock"
        }
        continue
      }
      record insertion_partition $clock $partition [format %.3f [tcl::mathfunc::max {*}$delays]]
      if {[dict exists $sram_arrival $clock]} {
        lassign [inside $clock [dict get $sram_arrival $clock] $partition] delays lost
        if {[llength $delays] > 0} {
          record sram_insertion_partition $clock $partition [format %.3f [tcl::mathfunc::max {*}$delays]]
        }
      }
    }
  }

  # CROSSING REGISTERS
  # Registers that launch on clk_smp and capture on clk_core, or the reverse, found from
  # each clk_smp register's fan-out and fan-in over the arcs that the mode enables.
  if {[dict exists $arrival clk_smp] && [dict exists $arrival clk_core]} {
    set smp [dict get $arrival clk_smp]
    set core [dict get $arrival clk_core]
    set crossing {}
    set worst_pair 0.0
    set worst_names {}
    dict for {name time} $smp {
      set inst [[sta::find_pin $name] instance]
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      set inputs {}
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_full_name $pin] ne $name} {
          lappend inputs $pin
        }
      }
      set others {}
      foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
        lappend others $end
      }
      foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
        lappend others $start
      }
      foreach other $others {
        set other_inst [get_full_name [$other instance]]
        if {![dict exists $clock_pin $other_inst]} continue
        set other_name [dict get $clock_pin $other_inst]
        if {![dict exists $core $other_name]} continue
        set other_time [dict get $core $other_name]
        dict set crossing clk_smp $name $time
        dict set crossing clk_core $other_name $other_time
        if {abs($other_time - $time) > $worst_pair} {
          set worst_pair [expr {abs($other_time - $time)}]
          set worst_names [list $name $other_name]
        }
      }
    }
    if {[dict size $crossing] < 2} {
      problem "no register pair between clk_smp and clk_core found"
    } else {
      set times [dict merge [dict get $crossing clk_smp] [dict get $crossing clk_core]]
      record crossing all [dict size [dict get $crossing clk_smp]] [dict size [dict get $crossing clk_core]] \
        {*}[spread $times]
      record crossing_pair [format %.3f $worst_pair] {*}$worst_names
    }

    # The ring SRAMs write on clk_smp and read on clk_core.
    set worst_macro 0.0
    set ring {}
    if {[dict exists $sram_arrival clk_smp]} {
      set ring [dict get $sram_arrival clk_smp]
    }
    dict for {name time} $ring {
      regsub {/A_CLK$} $name /B_CLK other
      if {![dict exists $sram_arrival clk_core $other]} continue
      set difference [expr {abs([dict get $sram_arrival clk_core $other] - $time)}]
      if {$difference > $worst_macro} {
        set worst_macro $difference
      }
    }
    record sram_ports_skew [format %.3f $worst_macro]
  }

  # PIN SKEW IN SHIFT
  # The test clock reaches each partition's clk_core pin over the hub's branch and its
  # clk_smp pin through the sample mux's test input, and the partition's shift constraints
  # allow the two pins a bounded skew. Each pin is timed at the nearest cell on its net.
  # Late against early, less the pessimism of the path that the two branches share, is
  # what the partition sees through its source latency on clk_smp.
  proc clock_path {pin clock side} {
    set best {}
    foreach edge {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found] || $found ne $clock} continue
        set time [expr {1e9 * [$path arrival]}]
        if {$best ne "" && ($side eq "max" ? $time <= [lindex $best 0] : $time >= [lindex $best 0])} continue
        set names {}
        foreach other [$path pins] {
          lappend names [get_full_name $other]
        }
        set best [list $time $names]
      }
      $paths finish
    }
    return $best
  }

  proc common_pessimism {late early clock} {
    set early_pins [lindex $early 1]
    foreach name [lindex $late 1] {
      if {$name ni $early_pins} continue
      set pin [sta::find_pin $name]
      set high [clock_path $pin $clock max]
      set low [clock_path $pin $clock min]
      if {$high eq "" || $low eq ""} {
        return ""
      }
      return [list $name [expr {[lindex $high 0] - [lindex $low 0]}]]
    }
    return ""
  }

  if {$::env(FLAT_MODE) eq "shift"} {
    foreach partition $partitions {
      set timed {}
      foreach pin_name {clk_core clk_smp} {
        set nearest {}
        foreach pin [get_pins -of_objects [get_nets $partition/$pin_name]] {
          if {![$pin is_leaf] || ![$pin is_load]} continue
          set name [get_full_name $pin]
          set late [clock_path $pin clk_scan max]
          set early [clock_path $pin clk_scan min]
          if {$late eq "" || $early eq ""} {
            problem "no clk_scan arrival at $name"
            continue
          }
          if {$nearest eq "" || [lindex $late 0] < [lindex $nearest 1 0]} {
            set nearest [list $name $late $early]
          }
        }
        if {$nearest eq ""} {
          problem "no cell on the $pin_name pin of $partition is reached by clk_scan"
          continue
        }
        dict set timed $pin_name $nearest
        lassign $nearest name late early
        record pin_arrival $partition $pin_name $name [format %.3f [lindex $early 0]] [format %.3f [lindex $late 0]]
      }
      if {[dict size $timed] < 2} continue
      lassign [dict get $timed clk_core] core_name core_late core_early
      lassign [dict get $timed clk_smp] smp_name smp_late smp_early
      set trail [common_pessimism $smp_late $core_early clk_scan]
      set lead [common_pessimism $core_late $smp_early clk_scan]
      if {$trail eq "" || $lead eq ""} {
        problem "the clk_core and clk_smp pins of $partition share no clock path"
        continue
      }
      lassign $trail trail_common trail_pessimism
      lassign $lead lead_common lead_pessimism
      set after [expr {[lindex $smp_late 0] - [lindex $core_early 0] - $trail_pessimism}]
      set before [expr {[lindex $core_late 0] - [lindex $smp_early 0] - $lead_pessimism}]
      record pin_skew $partition trail [format %.3f $after] $trail_common [format %.3f $trail_pessimism]
      record pin_skew $partition lead [format %.3f $before] $lead_common [format %.3f $lead_pessimism]
    }
  }

  record done 1
} message]} {
  puts "FLAT ERROR $message"
  puts $::errorInfo
  exit 1
}
