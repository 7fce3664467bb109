read_db $::env(BUILD)/repair.odb
set block [ord::get_db_block]
set out [open $::env(BUILD)/picture.boxes w]
proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  puts $out [box_line [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]]
}
foreach obstruction [$block getObstructions] {
  puts $out [box_line blocked [$obstruction getBBox]]
}
close $out
