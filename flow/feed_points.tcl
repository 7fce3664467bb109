read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set points {}

proc um {value} {
  format %.3f [expr {double($value) / $::units}]
}

proc add_point {net layer x y} {
  lappend ::points [list $net $layer [um $x] [um $y]]
}

proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

if {![info exists ::env(INSTANCE)]} {
  # TOP: STRAP ENDS ON THE DIE EDGE
  # The chip grid meets TopMetal2 on the east and west edges and TopMetal1 on the north
  # and south edges. The notch's edges lie inside the die, so no strap ends there.
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach box [supply_boxes $net TopMetal2] {
      lassign $box x0 y0 x1 y1
      set half [expr {($y1 - $y0) / 2}]
      set y [expr {$y0 + $half}]
      if {$x0 == [$die xMin]} { add_point $name TopMetal2 [expr {$x0 + $half}] $y }
      if {$x1 == [$die xMax]} { add_point $name TopMetal2 [expr {$x1 - $half}] $y }
    }
    foreach box [supply_boxes $net TopMetal1] {
      lassign $box x0 y0 x1 y1
      set half [expr {($x1 - $x0) / 2}]
      set x [expr {$x0 + $half}]
      if {$y0 == [$die yMin]} { add_point $name TopMetal1 $x [expr {$y0 + $half}] }
      if {$y1 == [$die yMax]} { add_point $name TopMetal1 $x [expr {$y1 - $half}] }
    }
  }
} else {
  # PARTITION: TOP STRAPS OVER ITS PINS
  # The database is the top's. Each overlap of a top TopMetal2 strap with a TopMetal1
  # pin of the same net on the instance is one feed point, given in the partition's own
  # coordinates.
  set inst [$block findInst $::env(INSTANCE)]
  if {$inst eq "NULL"} {
    error "no instance $::env(INSTANCE)"
  }
  set bounds [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "orientation $orient is not handled"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    set straps [supply_boxes $net TopMetal2]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        set pin_x0 [expr {[$bounds xMin] + [$shape xMin]}]
        set pin_x1 [expr {[$bounds xMin] + [$shape xMax]}]
        set pin_y0 [expr {[$bounds yMin] + [$shape yMin]}]
        set pin_y1 [expr {[$bounds yMin] + [$shape yMax]}]
        if {$orient in {MY R180}} {
          set pin_x0 [expr {[$bounds xMax] - [$shape xMax]}]
          set pin_x1 [expr {[$bounds xMax] - [$shape xMin]}]
        }
        if {$orient in {MX R180}} {
          set pin_y0 [expr {[$bounds yMax] - [$shape yMax]}]
          set pin_y1 [expr {[$bounds yMax] - [$shape yMin]}]
        }
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          set left [expr {max($x0, $pin_x0)}]
          set right [expr {min($x1, $pin_x1)}]
          set low [expr {max($y0, $pin_y0)}]
          set high [expr {min($y1, $pin_y1)}]
          if {$left >= $right || $low >= $high} continue
          set x [expr {($left + $right) / 2 - [$bounds xMin]}]
          set y [expr {($low + $high) / 2 - [$bounds yMin]}]
          if {$orient in {MY R180}} { set x [expr {[$bounds xMax] - ($left + $right) / 2}] }
          if {$orient in {MX R180}} { set y [expr {[$bounds yMax] - ($low + $high) / 2}] }
          add_point $name TopMetal1 $x $y
        }
      }
    }
  }
}

# TOML FOR [power]
set origin $::env(ODB)
if {[info exists ::env(INSTANCE)]} {
  append origin ", instance $::env(INSTANCE)"
}
set out [open $::env(OUT) w]
puts $out "# Written by flow/feed_points.tcl from $origin. Do not edit."
puts $out "\[power\]"
foreach name {VDD VSS} {
  set rows [lsort -unique [lmap point $points {
    if {[lindex $point 0] ne $name} continue
    format {["%s", %s, %s]} {*}[lrange $point 1 end]
  }]]
  if {[llength $rows] == 0} {
    error "no feed point for $name"
  }
  puts $out "sources.$name = \["
  foreach row [lsort -dictionary $rows] {
    puts $out "  $row,"
  }
  puts $out "\]"
}
close $out
