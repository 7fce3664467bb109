# PORT GROUPS
# Each group's inputs and outputs, and the clock that they are timed against in each
# mode. In the functional mode the scan inputs reach clk_apb flops first, since every
# chain begins in the top's clk_apb segment.
set groups {
  adc     {inputs {adc_data*} outputs {adc_clk}}
  readout {inputs {ro_ready} outputs {ro_data* ro_valid}}
  apb     {inputs {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}
           outputs {apb_prdata* apb_pready apb_pslverr}}
  sync    {inputs {sync_in} outputs {}}
  scan    {inputs {scan_in*} outputs {scan_out*}}
}
set group_clocks {
  func  {adc {clk_core clk_core} readout {clk_ro clk_ro} apb {clk_apb clk_apb} sync {clk_core {}}
         scan {clk_apb clk_core}}
  shift {adc {clk_scan clk_scan} readout {clk_scan clk_scan} apb {clk_scan clk_scan} sync {clk_scan {}}
         scan {clk_scan clk_scan}}
}

# The load that the block's constraints put on every output, in pF
set output_load 0.03

proc record {key args} {
  global result
  puts $result [join [list $key {*}$args] \t]
  flush $result
}

proc problem {text} {
  record problem $text
  puts "COMPARE PROBLEM $text"
}

proc ns {seconds} {
  return [format %.3f [expr {1e9 * $seconds}]]
}

# Ports of a group that the design has, in name order
proc group_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $found]
}

# INPUT CHECKS
# As write_timing_model counts them, from an arrival of 0 at the port: setup is the data
# delay less the capture clock's latency plus the register's setup time, hold the
# latency less the data delay plus the hold time. The worst is the largest. Clocks
# named in clock_map count as the clock that they map to.
proc input_checks {port clock clock_map} {
  set worst {}
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 50 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set target [$end target_clk]
      if {$target eq "NULL" || $target eq ""} continue
      set name [get_name $target]
      if {[dict exists $clock_map $name]} {
        set name [dict get $clock_map $name]
      }
      if {$name ne $clock} continue
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
      if {![dict exists $worst $check] || $value > [dict get $worst $check]} {
        dict set worst $check $value
      }
    }
  }
  return $worst
}

# OUTPUT ARRIVALS
# Latest and earliest arrival at the port after the clock edge that launched it, over
# data and clock paths, as write_timing_model counts a clock-to-output arc. Each is kept
# apart by the launching edge and the transition at the port, as {side.edge.rf value}.
proc output_arrivals {port clock clock_map} {
  set found {}
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v])} [$path tag] -> name edge]} continue
        set source $name
        if {[dict exists $clock_map $name]} {
          set name [dict get $clock_map $name]
        }
        if {$name ne $clock} continue
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        set delay [expr {[$path arrival] - [[sta::find_clock $source] time $edge]}]
        set key $side.$edge.$rf
        if {![dict exists $found $key] || [tcl::mathfunc::$side $delay [dict get $found $key]] == $delay} {
          dict set found $key $delay
        }
      }
      $paths finish
    }
  }
  return $found
}

# GROUPS
# One line for each port: its checks or arrivals in ns, or none where no path reaches
# a register or starts at one (an unread address bit). The verdict compares which
# ports have figures as well as the figures.
proc measure_groups {mode clock_map} {
  global groups group_clocks
  sta::worst_slack_cmd max
  foreach {group spec} $groups {
    lassign [dict get $group_clocks $mode $group] input_clock output_clock
    set inputs [group_ports [dict get $spec inputs]]
    if {[llength $inputs] == 0} {
      problem "$group: no input port matches [dict get $spec inputs]"
    }
    foreach port $inputs {
      set worst [input_checks $port $input_clock $clock_map]
      foreach check {setup hold} {
        if {![dict exists $worst $check]} {
          record input $group $port $check none
          continue
        }
        record input $group $port $check [ns [dict get $worst $check]]
      }
    }
    if {$output_clock eq ""} continue
    set outputs [group_ports [dict get $spec outputs]]
    if {[llength $outputs] == 0} {
      problem "$group: no output port matches [dict get $spec outputs]"
    }
    foreach port $outputs {
      set found [output_arrivals $port $output_clock $clock_map]
      if {[dict size $found] == 0} {
        record output $group $port none none
      }
      dict for {key delay} $found {
        record output $group $port $key [ns $delay]
      }
    }
  }
}
