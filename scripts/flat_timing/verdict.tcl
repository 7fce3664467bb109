lassign $argv check out modes corners partition_shift_sdc
set failures 0
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc number {value} {
  return [string is double -strict $value]
}

# The specification's limits, in ns
set skew_limit 0.6
set partition_insertion_limit 3.0
set port_insertion_limit 5.1

# The partition's shift constraints give clk_scan an early and a late source latency. Its
# two clock pins carry that clock over separate branches of the top, so either pin may
# lead the other by the spread between the two, which the top must hold.
proc pin_allowance {file} {
  if {![file readable $file]} {
    fail "the partition's shift constraints $file cannot be read"
    return ""
  }
  set found {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {![regexp {set_clock_latency} $line]} continue
    if {![regexp {^\s*set_clock_latency -source -(early|late) (\S+) \[get_clocks clk_scan\]\s*$} $line -> side value]
        || ![number $value] || [dict exists $found $side]} {
      fail "clock latency line in $file not understood: [string trim $line]"
      continue
    }
    dict set found $side $value
  }
  close $in
  if {![dict exists $found early] || ![dict exists $found late]} {
    fail "$file sets no early and late source latency on clk_scan"
    return ""
  }
  return [format %.3f [expr {[dict get $found late] - [dict get $found early]}]]
}

# COVERAGE
if {$modes ne "func shift" || $corners ne "slow typ fast"} {
  fail "partial run: modes $modes at corners $corners, while sign-off needs func and shift at slow, typ and fast"
}

# SESSIONS
set status {}
if {[file exists $out/sessions.txt]} {
  set in [open $out/sessions.txt]
  while {[gets $in line] >= 0} {
    lassign $line name code seconds
    dict set status $name [list $code $seconds]
  }
  close $in
}

# Each session's rows, as {key {fields ...}}, for the sessions that ran to the end
set rows {}
foreach mode $modes {
  foreach corner $corners {
    set name $mode.$corner
    if {![dict exists $status $name]} {
      fail "$name: the session did not run"
      continue
    }
    set log [open $out/$name.log]
    set bad 0
    while {[gets $log line] >= 0} {
      if {[regexp {^Error} $line] || [regexp {^Warning \d+: .*(not found|no valid objects|not connected)} $line]} {
        if {[incr bad] <= 5} {
          fail "$name: $line"
        }
      }
    }
    close $log
    if {$bad > 5} {
      fail "$name: [expr {$bad - 5}] more errors or lost names in $out/$name.log"
    }
    lassign [dict get $status $name] code seconds
    if {$code == 124} {
      fail "$name: the session timed out after $seconds s, see $out/$name.log"
      continue
    }
    if {$code != 0} {
      fail "$name: the session ended with exit code $code, see $out/$name.log"
      continue
    }
    set found {}
    set in [open $out/$name.tsv]
    while {[gets $in line] >= 0} {
      set fields [split $line \t]
      set key [lindex $fields 0]
      if {$key eq "problem"} {
        fail "$name: [lindex $fields 1]"
      } elseif {[regexp {^[a-z_0-9]+$} $key] && [llength $fields] >= 2} {
        dict lappend found $key [lrange $fields 1 end]
      } else {
        fail "$name: result line not understood: $line"
      }
    }
    close $in
    if {![dict exists $found done]} {
      fail "$name: the session wrote no complete result"
      continue
    }
    dict set rows $name $found
  }
}

# One figure of a session, which must be a number
proc figure {name key args} {
  global rows
  if {![dict exists $rows $name]} {
    return ""
  }
  if {![dict exists [dict get $rows $name] $key]} {
    fail "$name: $key $args was not measured"
    return ""
  }
  foreach fields [dict get $rows $name $key] {
    if {[lrange $fields 0 [expr {[llength $args] - 1}]] eq $args} {
      set value [lindex $fields [llength $args]]
      if {![number $value]} {
        fail "$name: $key $args is not a number: $value"
        return ""
      }
      return $value
    }
  }
  fail "$name: $key $args was not measured"
  return ""
}

proc judge {label value limit above {detail ""}} {
  if {$value eq ""} {
    return
  }
  set ok [expr {$above ? $value >= $limit : $value <= $limit}]
  set text "$label $value ns ([expr {$above ? "at least" : "at most"}] $limit)$detail"
  if {$ok} {
    puts "PASS $text"
  } else {
    fail $text
  }
}

set table [open $out/table.txt w]

# SLACK
if {$check eq "slack"} {
  puts $table [format "%-6s %-6s %-6s %10s %12s %11s  %s" mode corner check worst_ns tns_ns violations target]
  foreach mode $modes {
    foreach corner $corners {
      set name $mode.$corner
      foreach check_name {setup hold} {
        set worst [figure $name ${check_name}_worst_ns]
        set tns [figure $name ${check_name}_tns_ns]
        set count [figure $name ${check_name}_violations]
        set target [expr {$check_name eq "hold" || $corner eq "slow" ? "yes" : "reported"}]
        puts $table [format "%-6s %-6s %-6s %10s %12s %11s  %s" $mode $corner $check_name $worst $tns $count $target]
        set label "$check_name $mode $corner worst"
        set detail ", TNS $tns ns over $count endpoints"
        if {$worst eq ""} continue
        if {$target eq "yes"} {
          judge $label $worst 0.0 1 $detail
        } else {
          puts "NOTE $label $worst ns$detail (reported, not a target)"
        }
      }
    }
  }

  # Worst slack of the endpoints in each level
  puts $table ""
  puts $table [format "%-6s %-6s %-6s %14s %14s %14s %14s %14s" mode corner check top {*}$partitions]
  foreach mode $modes {
    foreach corner $corners {
      foreach check_name {setup hold} {
        set line [format "%-6s %-6s %-6s" $mode $corner $check_name]
        foreach level [concat top $partitions] {
          append line [format " %14s" [figure $mode.$corner ${check_name}_worst_${level}_ns]]
        }
        puts $table $line
      }
    }
  }
}

# CLOCKS
if {$check eq "clocks"} {
  puts $table [format "%-6s %-6s %-9s %-14s %6s %8s %8s %8s" mode corner clock sinks count min_ns max_ns skew_ns]
  foreach mode $modes {
    foreach corner $corners {
      set name $mode.$corner
      if {![dict exists $rows $name]} continue
      foreach key {domain sram crossing} {
        if {![dict exists $rows $name $key]} continue
        foreach fields [dict get $rows $name $key] {
          if {$key eq "crossing"} {
            lassign $fields region launch capture count low high skew
            set label "smp/core"
            set region "crossing $launch+$capture"
          } else {
            lassign $fields label region count low high skew
            if {$key eq "sram"} {
              set region "SRAM $region"
            }
          }
          puts $table [format "%-6s %-6s %-9s %-14s %6s %8s %8s %8s" $mode $corner $label $region $count $low $high $skew]
        }
      }
    }
  }

  set allowance ""
  if {"shift" in $modes} {
    set allowance [pin_allowance $partition_shift_sdc]
  }

  puts $table ""
  puts $table [format "%-6s %-6s %-9s %-36s %8s %8s" mode corner clock figure value_ns limit_ns]
  foreach mode $modes {
    foreach corner $corners {
      set name $mode.$corner
      set clocks [expr {$mode eq "func" ? {clk_core clk_smp clk_apb clk_ro} : {clk_scan}}]
      set judged {}
      foreach clock $clocks {
        lappend judged [list $clock "skew" [figure $name skew $clock] $skew_limit]
        lappend judged [list $clock "insertion from port" [figure $name insertion_port $clock] $port_insertion_limit]
        if {$clock in {clk_apb clk_ro}} continue
        foreach partition $partitions {
          lappend judged [list $clock "insertion in $partition" \
            [figure $name insertion_partition $clock $partition] $partition_insertion_limit]
        }
      }
      if {$mode eq "shift" && $allowance ne ""} {
        foreach partition $partitions {
          foreach {side direction} {after trail before lead} {
            lappend judged [list clk_scan "$partition clk_smp $side clk_core" \
              [figure $name pin_skew $partition $direction] $allowance]
          }
        }
      }
      if {$mode eq "func"} {
        set crossing [figure $name crossing all]
        if {$crossing ne ""} {
          set skew [lindex [dict get $rows $name crossing] 0 6]
          lappend judged [list smp/core "crossing skew" $skew $skew_limit]
        }
      }
      foreach item $judged {
        lassign $item clock label value limit
        puts $table [format "%-6s %-6s %-9s %-36s %8s %8s" $mode $corner $clock $label $value $limit]
        judge "$mode $corner $clock $label" $value $limit 0
      }

      # Reported only: the SRAM clock pins and the worst crossing pair
      if {[dict exists $rows $name sram_insertion_port]} {
        foreach fields [dict get $rows $name sram_insertion_port] {
          puts "NOTE $mode $corner [lindex $fields 0] SRAM insertion from port [lindex $fields 1] ns (reported)"
        }
      }
      if {[dict exists $rows $name crossing_pair]} {
        lassign [lindex [dict get $rows $name crossing_pair] 0] value launch capture
        puts "NOTE $mode $corner worst crossing pair $value ns, $launch to $capture (reported)"
      }
      if {[dict exists $rows $name pin_arrival]} {
        foreach fields [dict get $rows $name pin_arrival] {
          lassign $fields partition pin_name cell early late
          puts "NOTE $mode $corner $partition $pin_name pin at $cell, early $early ns, late $late ns (reported)"
        }
      }
      if {[dict exists $rows $name sram_ports_skew]} {
        puts "NOTE $mode $corner ring SRAM A_CLK to B_CLK [lindex [dict get $rows $name sram_ports_skew] 0] ns (reported)"
      }
    }
  }
}
close $table

set title [string toupper "flat $check"]
if {$failures > 0} {
  puts "$title FAIL: $failures failures, table in $out/table.txt"
  exit 1
}
puts "$title PASS: table in $out/table.txt"
