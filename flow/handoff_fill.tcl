source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# FILL AREAS
# Fill covers the core. Where an obstruction on every layer stands in the die's
# north-west corner (the top's notch for the analog front end), the core is split into
# the south arm and the east arm around it, and fill keeps 5 um from the notch's edges
# and from the seam between the arms. The largest spacing that the rules ask between
# fill and other shapes is 4.9 um (TopMetal1 and TopMetal2), and the two fill runs do
# not see each other's shapes.
set margin [expr {round(5.0 * $units)}]
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
  if {[$box xMin] <= [$die xMin] && [$box yMax] >= [$die yMax]} {
    set notch $box
  }
}
set areas [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
if {$notch ne ""} {
  set south_top [expr {[$notch yMin] - $margin}]
  set areas [list \
    [list [$core xMin] [$core yMin] [$core xMax] $south_top] \
    [list [expr {[$notch xMax] + $margin}] [expr {$south_top + $margin}] [$core xMax] [$core yMax]]]
  puts "handoff fill: notch [expr {double([$notch xMin]) / $units}] [expr {double([$notch yMin]) / $units}]\
    [expr {double([$notch xMax]) / $units}] [expr {double([$notch yMax]) / $units}]"
}

foreach area $areas {
  density_fill -rules $::env(FILL_RULES) -area [lmap value $area { expr {double($value) / $units} }]
}

# FILL SHAPES AND SHARE PER LAYER
# The shapes go into the flow's merged GDS by handoff_gds.py, one line each, in um.
set shapes [open $::env(FILL_SHAPES) w]
set counts {}
set area_um2 {}
foreach fill [$block getFills] {
  set box [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  puts $shapes "$layer [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]\
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]"
  dict incr counts $layer
  dict set area_um2 $layer [expr {([dict exists $area_um2 $layer] ? [dict get $area_um2 $layer] : 0.0)
    + double([$box dx]) * [$box dy] / $units / $units}]
}
close $shapes
if {[dict size $counts] == 0} {
  error "handoff fill: no fill shape was made"
}

set fill_area 0.0
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set fill_area [expr {$fill_area + double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
}
set report [open $::env(FILL_REPORT) w]
puts $report "fill_area_um2 [format %.0f $fill_area]"
dict for {layer count} $counts {
  set share [expr {100.0 * [dict get $area_um2 $layer] / $fill_area}]
  puts $report "layer $layer $count [format %.0f [dict get $area_um2 $layer]] [format %.1f $share]"
}
close $report
