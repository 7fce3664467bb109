lassign $argv out modes corners
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# COVERAGE
if {$modes ne "func shift" || $corners ne "slow typ fast"} {
  fail "partial run: modes $modes at corners $corners, while the hand-off needs func and shift at slow, typ and fast"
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

# {session {kind {group {port {item value}}}}}, with kind input or output
set figures {}
set keys {ports partition_cells leaf_cells unannotated_loaded_nets}
foreach mode $modes {
  foreach corner $corners {
    foreach side {model flat} {
      set name $side.$mode.$corner
      if {![dict exists $status $name]} {
        fail "$name: the session did not run"
        continue
      }
      set log [open $out/$name.log]
      set bad 0
      while {[gets $log line] >= 0} {
        if {[regexp {^Error} $line] || [regexp {^Warning \d+: .*(not found|no valid objects|not connected|redefin)} $line]} {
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
      set done 0
      set in [open $out/$name.tsv]
      while {[gets $in line] >= 0} {
        set fields [split $line \t]
        set key [lindex $fields 0]
        if {$key eq "problem"} {
          fail "$name: [lindex $fields 1]"
        } elseif {$key in {input output} && [llength $fields] == 5
                  && ([string is double -strict [lindex $fields 4]] || [lindex $fields 4] eq "none")} {
          lassign $fields kind group port item value
          dict set figures $name $kind $group $port $item $value
        } elseif {$key eq "done"} {
          set done 1
        } elseif {$key ni $keys || [llength $fields] != 2} {
          fail "$name: result line not understood: $line"
        }
      }
      close $in
      if {!$done} {
        fail "$name: the session wrote no complete result"
        dict unset figures $name
      }
    }
  }
}

# PORT FIGURES
# {group {port value}} for one session and figure. An input's figure is its check. An
# output's is its latest (or earliest) arrival over the launching edges and port
# transitions that flat timing has, so that an arc that the model writes for a
# transition which no path makes (adc_clk falling after a rising clk_core edge) is left
# out. Such arcs are counted in spurious.
proc port_figures {model flat kind item} {
  global figures spurious
  set side [expr {$kind eq "output" ? $item : ""}]
  set result {}
  foreach session [list $model $flat] {
    dict set result $session {}
  }
  if {![dict exists $figures $flat $kind]} {
    return $result
  }
  foreach group [dict keys [dict get $figures $flat $kind]] {
    set ports [dict keys [dict get $figures $flat $kind $group]]
    if {[dict exists $figures $model $kind $group]} {
      set ports [lsort -dictionary -unique [concat $ports [dict keys [dict get $figures $model $kind $group]]]]
    }
    foreach port $ports {
      foreach session [list $model $flat] {
        set values($session) {}
        if {[dict exists $figures $session $kind $group $port]} {
          set values($session) [dict get $figures $session $kind $group $port]
        }
      }
      if {$kind eq "input"} {
        foreach session [list $model $flat] {
          set value missing
          if {[dict exists $values($session) $item]} {
            set value [dict get $values($session) $item]
          }
          dict set result $session $group $port $value
        }
        continue
      }
      set flat_keys [lsearch -all -inline [dict keys $values($flat)] $side.*]
      set model_keys [lsearch -all -inline [dict keys $values($model)] $side.*]
      if {[dict exists $values($flat) none] && [dict exists $values($model) none]} {
        dict set result $model $group $port none
        dict set result $flat $group $port none
        continue
      }
      set flat_value missing
      set model_value missing
      foreach key $flat_keys {
        set value [dict get $values($flat) $key]
        set flat_value [expr {$flat_value eq "missing" ? $value : [tcl::mathfunc::$side $flat_value $value]}]
      }
      foreach key $flat_keys {
        if {![dict exists $values($model) $key]} {
          set model_value "no arc for [string map {. { }} $key]"
          break
        }
        set value [dict get $values($model) $key]
        set model_value [expr {$model_value eq "missing" ? $value : [tcl::mathfunc::$side $model_value $value]}]
      }
      foreach key $model_keys {
        if {$key ni $flat_keys} {
          dict incr spurious "$group $port"
        }
      }
      dict set result $model $group $port $model_value
      dict set result $flat $group $port $flat_value
    }
  }
  return $result
}

# COMPARISON
# For each group the worst figure of the model and of flat timing, and the largest
# difference at one port, model less flat. For setup, hold and the latest arrival a
# larger figure is the pessimistic one. The model may be pessimistic by at most the
# setup uncertainty of clk_core, 3% of its period, which the specification reserves
# anyway, and optimistic by at most the hold uncertainty. The earliest arrival is
# reported only: write_timing_model writes one value per arc, the latest, so the
# model's earliest arrival is its latest.
set pessimism 0.25
set optimism 0.05
set table [open $out/table.txt w]
set format "%-5s %-4s %-7s %-13s %9s %9s %9s %9s  %s"
puts $table [format $format mode corner group figure model_ns flat_ns diff_ns port_ns port]
set items {input setup max input hold max output max max output min min}
foreach mode $modes {
  foreach corner $corners {
    set model model.$mode.$corner
    set flat flat.$mode.$corner
    if {![dict exists $figures $model] || ![dict exists $figures $flat]} continue
    set spurious {}
    foreach {kind item worst} $items {
      set label [expr {$kind eq "input" ? $item : "arrival $item"}]
      set found [port_figures $model $flat $kind $item]
      foreach group {adc readout apb sync scan} {
        if {![dict exists $found $flat $group]} continue
        set model_worst ""
        set flat_worst ""
        set largest ""
        set largest_port ""
        set unread {}
        foreach port [dict keys [dict get $found $flat $group]] {
          set model_value missing
          if {[dict exists $found $model $group $port]} {
            set model_value [dict get $found $model $group $port]
          }
          set flat_value [dict get $found $flat $group $port]
          if {$model_value eq "none" && $flat_value eq "none"} {
            lappend unread $port
            continue
          }
          if {![string is double -strict $model_value] || ![string is double -strict $flat_value]} {
            fail "$mode $corner $group $label at $port: model $model_value, flat $flat_value"
            continue
          }
          set model_worst [expr {$model_worst eq "" ? $model_value : [tcl::mathfunc::$worst $model_worst $model_value]}]
          set flat_worst [expr {$flat_worst eq "" ? $flat_value : [tcl::mathfunc::$worst $flat_worst $flat_value]}]
          set difference [expr {$model_value - $flat_value}]
          if {$largest eq "" || abs($difference) > abs($largest)} {
            set largest $difference
            set largest_port $port
          }
        }
        if {[llength $unread] > 0} {
          puts "NOTE $mode $corner $group $label: nothing on either side at [llength $unread] ports ([join $unread { }])"
        }
        if {$largest eq ""} {
          fail "$mode $corner $group $label: no port has a figure on both sides"
          continue
        }
        set difference [format %.3f [expr {$model_worst - $flat_worst}]]
        set largest [format %.3f $largest]
        puts $table [format $format $mode $corner $group $label $model_worst $flat_worst $difference $largest $largest_port]
        set text "$mode $corner $group $label: model $model_worst ns, flat $flat_worst ns, largest difference $largest ns at $largest_port"
        if {$kind eq "output" && $item eq "min"} {
          puts "NOTE $text (reported, the model has the latest arrival only)"
        } elseif {$largest > $pessimism || $largest < -$optimism} {
          fail "$text (from -$optimism to +$pessimism)"
        } else {
          puts "PASS $text"
        }
      }
    }
    dict for {where count} $spurious {
      puts "NOTE $mode $corner: the model has $count arcs at [lindex $where 1] that no flat path makes"
    }
  }
}
close $table

if {$failures > 0} {
  puts "HANDOFF COMPARE FAIL: $failures failures, table in $out/table.txt"
  exit 1
}
puts "HANDOFF COMPARE PASS: table in $out/table.txt"
