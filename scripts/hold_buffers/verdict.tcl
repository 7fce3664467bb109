lassign $argv out slack
set failures 0
set share_limit 10.0
set levels {tfp_partition tfp_top}
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Rows of a result file as {key {fields ...}}, or "" when it is missing or incomplete
proc read_rows {file} {
  if {![file exists $file]} {
    return ""
  }
  set rows {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    dict lappend rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  if {![dict exists $rows done]} {
    return ""
  }
  return $rows
}

proc value {rows key} {
  if {![dict exists $rows $key]} {
    return ""
  }
  set value [lindex [dict get $rows $key] 0 0]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# SESSIONS
set status {}
if {[file exists $out/sessions.txt]} {
  set in [open $out/sessions.txt]
  while {[gets $in line] >= 0} {
    dict set status [lindex $line 0] [lindex $line 1]
  }
  close $in
}

# AREA SHARE
set table [open $out/table.txt w]
puts $table [format "%-14s %8s %10s %12s %8s" level buffers hold_um2 cells_um2 share_pct]
set excluded {}
foreach level $levels {
  if {![dict exists $status $level]} continue
  if {[dict get $status $level] != 0} {
    fail "$level: the area session ended with exit code [dict get $status $level], see $out/$level.log"
    continue
  }
  set rows [read_rows $out/$level.tsv]
  set share [value $rows hold_share_pct]
  set count [value $rows hold_buffers]
  set hold_area [value $rows hold_area_um2]
  set cell_area [value $rows cell_area_um2]
  if {$rows eq "" || $share eq "" || $count eq "" || $hold_area eq "" || $cell_area eq ""} {
    fail "$level: no complete area figures in $out/$level.tsv"
    continue
  }
  puts $table [format "%-14s %8s %10s %12s %8s" $level $count $hold_area $cell_area $share]
  set text "$level hold buffers $share% of standard-cell area (under $share_limit%), $count buffers, $hold_area of $cell_area um2"
  if {$share < $share_limit} {
    puts "PASS $text"
  } else {
    fail $text
  }
  if {[dict exists $rows excluded]} {
    foreach fields [dict get $rows excluded] {
      lassign $fields master type count area
      lappend excluded [format "%-14s %-34s %-12s %8s %12s" $level $master $type $count $area]
    }
  }
}
puts $table ""
puts $table [format "%-14s %-34s %-12s %8s %12s" level "excluded master" class count area_um2]
foreach line $excluded {
  puts $table $line
}

# HOLD SLACK PER LEVEL
# The worst hold slack of the endpoints in each level, from the flat timing sessions.
puts $table ""
puts $table [format "%-14s %-6s %10s %10s %10s" level corner func_ns shift_ns worst_ns]
foreach corner {slow typ fast} {
  set worst {}
  foreach mode {func shift} {
    set rows [read_rows $slack/$mode.$corner.tsv]
    if {$rows eq ""} {
      fail "no complete flat timing result for $mode at $corner in $slack"
      continue
    }
    if {[dict exists $rows problem]} {
      fail "flat timing of $mode at $corner had problems, so its hold slack is not trusted: [lindex [dict get $rows problem] 0 0]"
    }
    dict set worst tfp_top $mode [value $rows hold_worst_top_ns]
    set values {}
    foreach partition $partitions {
      lappend values [value $rows hold_worst_${partition}_ns]
    }
    if {"" in $values} {
      dict set worst tfp_partition $mode ""
    } else {
      dict set worst tfp_partition $mode [tcl::mathfunc::min {*}$values]
    }
  }
  foreach level $levels {
    set values {}
    foreach mode {func shift} {
      set value ""
      if {[dict exists $worst $level $mode]} {
        set value [dict get $worst $level $mode]
      }
      lappend values $value
    }
    if {"" in $values} {
      fail "$level hold slack at $corner was not measured in both modes"
      puts $table [format "%-14s %-6s %10s %10s %10s" $level $corner {*}$values ""]
      continue
    }
    set lowest [tcl::mathfunc::min {*}$values]
    puts $table [format "%-14s %-6s %10s %10s %10s" $level $corner {*}$values $lowest]
    set text "$level worst hold slack at $corner $lowest ns (func [lindex $values 0], shift [lindex $values 1])"
    if {$lowest >= 0.0} {
      puts "PASS $text"
    } else {
      fail $text
    }
  }
}
close $table

foreach level $levels {
  if {![dict exists $status $level]} {
    fail "$level: no database was read"
  }
}
if {$failures > 0} {
  puts "HOLD BUFFERS FAIL: $failures failures, table in $out/table.txt"
  exit 1
}
puts "HOLD BUFFERS PASS: table in $out/table.txt"
