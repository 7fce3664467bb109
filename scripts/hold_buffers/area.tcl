if {[catch {
  read_db $::env(HOLD_ODB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Hold buffers are the resizer's hold* instances and the top patch stage's shift_hold*
  # delay cells. Macros, fillers, decaps (CORE SPACER
  # in this kit), well taps and end caps are left out of the standard-cell area.
  set cells 0
  set cell_area 0.0
  set hold_area 0.0
  set excluded_count {}
  set excluded_area {}
  set hold_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock] || [$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      set key "[$master getName] $type"
      dict incr excluded_count $key
      set total [expr {[dict exists $excluded_area $key] ? [dict get $excluded_area $key] : 0.0}]
      dict set excluded_area $key [expr {$total + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match shift_hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    }
  }

  set out [open $::env(HOLD_RESULT) w]
  puts $out "cells\t$cells"
  puts $out "cell_area_um2\t[format %.1f $cell_area]"
  puts $out "hold_buffers\t[tcl::mathop::+ 0 {*}[dict values $hold_masters]]"
  puts $out "hold_area_um2\t[format %.1f $hold_area]"
  if {$cell_area > 0} {
    puts $out "hold_share_pct\t[format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
  }
  dict for {name count} $hold_masters {
    puts $out "hold_master\t$name\t$count"
  }
  dict for {key count} $excluded_count {
    puts $out "excluded\t[join $key \t]\t$count\t[format %.1f [dict get $excluded_area $key]]"
  }
  puts $out "done\t1"
  close $out
} message]} {
  puts "HOLD ERROR $message"
  puts $::errorInfo
  exit 1
}
