source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handoff $::env(HANDOFF)

proc um {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

# NOTCH
# The obstruction on every layer in the die's north-west corner, as in handoff_fill.tcl.
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
  if {[$box xMin] <= [$die xMin] && [$box yMax] >= [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "handoff lef: no obstruction in the die's north-west corner"
}
set x0 [um [$die xMin]]
set y0 [um [$die yMin]]
set x1 [um [$die xMax]]
set y1 [um [$die yMax]]
set notch_x [um [$notch xMax]]
set notch_y [um [$notch yMin]]

# ABSTRACT
# Every layer that the block uses is obstructed over the L, so the notch stays free on
# every layer. SIZE is the bounding box, as LEF has it, and an obstruction on the
# tech LEF's OVERLAP layer gives the L as a polygon, which placers read as the
# block's outline when they check overlaps. The pins stay under the obstructions, as in
# the partition's abstract, which the top routed to.
set raw $handoff/work/$design.bloated.lef
write_abstract_lef -bloat_occupied_layers $raw
set in [open $raw]
set text [read $in]
close $in
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  error "handoff lef: no OBS section in $raw"
}
set layers [regexp -all -inline {LAYER (\S+) ;} $obstructions]
set lines {}
foreach {match layer} $layers {
  lappend lines "    LAYER $layer ;"
  lappend lines "     RECT  $x0 $y0 $x1 $notch_y ;"
  lappend lines "     RECT  $notch_x $notch_y $x1 $y1 ;"
}
lappend lines "    LAYER OVERLAP ;"
lappend lines "     POLYGON  $x0 $y0 $x1 $y0 $x1 $y1 $notch_x $y1 $notch_x $notch_y $x0 $notch_y ;"
set count [regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[join $lines \n]\n  END\n" text]
if {$count != 1 || [llength $layers] == 0} {
  error "handoff lef: the OBS section of $raw was not replaced"
}
set out [open $handoff/$design.lef w]
puts -nonewline $out $text
close $out
puts "handoff lef: [expr {[llength $layers] / 2}] layers obstructed over the L, notch $x0 $notch_y $notch_x $y1"

# PINS BY EDGE
# Each signal pin's edge, layer and position along that edge in um (x on a north or
# south edge, y on an east or west edge), for the integration notes.
proc pin_edge {box} {
  global die notch
  set edges [list \
    "notch south" [expr {[$box yMax] == [$notch yMin] && [$box xMax] <= [$notch xMax]}] \
    "notch east" [expr {[$box xMin] == [$notch xMax] && [$box yMin] >= [$notch yMin]}] \
    south [expr {[$box yMin] == [$die yMin]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}]]
  foreach {edge found} $edges {
    if {$found} {
      return $edge
    }
  }
  return inside
}

set pins [open $handoff/work/$design.pins w]
foreach term [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
  set bterm [$block findBTerm $term]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "handoff lef: $term has [llength $bpins] pins"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set edge [pin_edge $box]
  if {$edge eq "inside"} {
    error "handoff lef: $term lies on no edge"
  }
  set position [expr {$edge in {south north "notch south"}
    ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
  puts $pins [join [list $term [string map {" " _} $edge] [[$box getTechLayer] getName] [um $position]] \t]
}
close $pins

# PIN TABLES
# Two reStructuredText tables for the integration notes: the ADC channels in order
# along the notch's edges, and every other port by bus.
proc table_rows {header rows} {
  set lines {".. list-table::" "   :header-rows: 1" ""}
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  return [join $lines \n]
}

set found {}
set in [open $handoff/work/$design.pins]
while {[gets $in line] >= 0} {
  lassign [split $line \t] term edge layer position
  dict set found $term [list [string map {_ " "} $edge] $layer $position]
}
close $in

set channel_rows {}
for {set channel 0} {$channel < 16} {incr channel} {
  set low [expr {12 * $channel}]
  set high [expr {$low + 11}]
  set places {}
  foreach bit [list $low $high] {
    set term "adc_data\[$bit\]"
    if {![dict exists $found $term]} {
      error "handoff lef: no pin $term"
    }
    lappend places [dict get $found $term]
  }
  lassign $places first last
  if {[lrange $first 0 1] ne [lrange $last 0 1]} {
    error "handoff lef: channel $channel spans two edges or layers"
  }
  lappend channel_rows [list $channel "``adc_data\[$high:$low\]``" [lindex $first 0] [lindex $first 1] \
    [lindex $first 2] [lindex $last 2]]
}

set buses {}
dict for {term place} $found {
  if {[string match {adc_data\[*} $term]} continue
  regsub {\[\d+\]$} $term {} bus
  dict lappend buses $bus $place
}
set bus_rows {}
foreach bus [lsort -dictionary [dict keys $buses]] {
  set places [dict get $buses $bus]
  set edges [lsort -unique [lmap place $places { lindex $place 0 }]]
  set layers [lsort -unique [lmap place $places { lindex $place 1 }]]
  set positions [lmap place $places { lindex $place 2 }]
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  lappend bus_rows [list "``$bus``" [llength $places] [join $edges {, }] [join $layers {, }] $low $high]
}

set table [open $handoff/${design}_pins.rst w]
puts $table [table_rows {Channel Bits Edge Layer {First bit (um)} {Last bit (um)}} $channel_rows]
puts $table ""
puts $table [table_rows {Port Pins Edge Layer {From (um)} {To (um)}} $bus_rows]
close $table
