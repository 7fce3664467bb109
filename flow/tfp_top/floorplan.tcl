set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $units}]
set y0 [expr {double([$core yMin]) / $units}]
set x1 [expr {double([$core xMax]) / $units}]
set y1 [expr {double([$core yMax]) / $units}]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $units}]
set die_y1 [expr {double([$die yMax]) / $units}]

# NOTCH
# Rows in the notch are removed, and every layer is blocked there from the die edge.
set notch_x1 [expr {$x0 + $notch_width}]
set notch_y0 [expr {$y0 + $partition_height + $channel_y}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($notch_y0 * $units) - 1} {
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {int(ceil((round(($notch_x1 + $halo) * $units) - [$box xMin]) / double($site_width)))}]
    set sites [expr {[$row getSiteCount] - $first}]
    set name [$row getName]
    set origin_x [expr {[$box xMin] + $first * $site_width}]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  }
}
create_blockage -region [list 0 $notch_y0 $notch_x1 $die_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 [expr {round($notch_y0 * $units)}] [expr {round($notch_x1 * $units)}] [$die yMax]
}

# PARTITIONS
# P0 and P1 stand in R0 along the south edge, P2 in MY east of the spine and P3 in R180
# above P2, so that the core-side pins of P1 and P2 face the spine and those of P3 face
# the top region. P0 is the far partition.
proc partition {index} {
  set inst [[ord::get_db_block] findInst u_partition_$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tfp_partition"} {
    error "u_partition_$index is not a tfp_partition"
  }
  return [$inst getName]
}
set p1_x [expr {$x0 + $partition_width + $channel_x}]
set p2_x [expr {$p1_x + $partition_width + $spine}]
set p3_y [expr {$y0 + $partition_height + $channel_y}]
place_macro -macro_name [partition 0] -location [list $x0 $y0] -orientation R0
place_macro -macro_name [partition 1] -location [list $p1_x $y0] -orientation R0
place_macro -macro_name [partition 2] -location [list $p2_x $y0] -orientation MY
place_macro -macro_name [partition 3] -location [list $p2_x $p3_y] -orientation R180

# CHANNELS
# The strip between the notch and P0 and P1 is blocked, but for the segments of rows
# below (ENTRY ROWS).
proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([tcl::mathfunc::min {*}$xs]) / $units}] [expr {double([tcl::mathfunc::max {*}$xs]) / $units}]]
}

# ENTRY ROWS
# Each ADC port above P0 and P1 needs its buffer between the port and the partition's
# pin, and the nets from P0's core-side pins leave the channel between P0 and P1 at its
# north end, where their repair buffers must stand. These nets and P0's clock branches
# then run east along the strip to the top region. Rows are laid in the strip over the
# ADC pins of P0 and over the stretch from the channel's mouth to the top region, which
# holds P1's ADC pins, from two rows above the partitions' edge to the notch.
set entry_margin 10.0
set segments {}
foreach index {0 1} {
  lassign [pin_span [$block findInst [partition $index]] adc_data*] low high
  lappend segments [list [expr {$low - $entry_margin}] [expr {$high + $entry_margin}]]
}
set mouth_x0 [expr {$x0 + $partition_width}]
lappend segments [list [expr {$mouth_x0 - 4 * $entry_margin}] $notch_x1]
set merged {}
foreach segment [lsort -real -index 0 $segments] {
  lassign $segment low high
  set low [expr {max($x0, $low)}]
  if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
  } else {
    lappend merged [list $low $high]
  }
}
set entry_segments $merged
set strip_y0 [expr {$y0 + $partition_height}]
set from $x0
foreach segment $entry_segments {
  lassign $segment low high
  if {$low > $from} {
    create_blockage -region [list $from $strip_y0 $low $p3_y]
  }
  set from $high
}
if {$notch_x1 > $from} {
  create_blockage -region [list $from $strip_y0 $notch_x1 $p3_y]
}
create_blockage -region [list [expr {$x0 + $partition_width}] $y0 $p1_x [expr {$y0 + $partition_height}]]
create_blockage -region [list $p2_x [expr {$y0 + $partition_height}] $x1 $p3_y]

proc add_level_rows {} {
  global entry_segments strip_y0 p3_y y0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  set orients {}
  foreach row $rows {
    dict set orients [expr {(([[$row getBBox] yMin] - $core_y0) / $row_height) % 2}] [$row getOrient]
  }
  set first [expr {int(ceil((round($strip_y0 * $units) - $core_y0) / double($row_height))) + 2}]
  set last [expr {int(floor((round($p3_y * $units) - $core_y0) / double($row_height))) - 1}]
  set count 0
  foreach segment $entry_segments {
    lassign $segment low high
    set x [expr {$site_width * int(ceil(round($low * $units) / double($site_width)))}]
    set sites [expr {int((round($high * $units) - $x) / $site_width)}]
    for {set index $first} {$index <= $last} {incr index} {
      odb::dbRow_create $block ENTRY_ROW_${count} $site $x [expr {$core_y0 + $index * $row_height}] \
        [dict get $orients [expr {$index % 2}]] HORIZONTAL $sites $site_width
      incr count
    }
    # Global placement filled these rows with the top's logic, and the strip's east
    # end overflowed in global routing. They stay blocked until the place stage
    # opens them for legalization (open_level_rows).
    create_blockage -region [list $low $strip_y0 $high $p3_y]
  }
  puts "entry rows: $count rows in [llength $entry_segments] segments"
}

# EVENT FIFO
# Both SRAMs have their pins on one long edge. The lower one (MX) faces up and the
# upper one (R0) faces down across a pin channel. The pair stands against the notch at
# the top region's north edge, so that the region below it is open for the traffic
# between the spine, the notch's ADC ports and P3. With the notch at 40% of the width
# and the pair 260 um above the channel, it left a corridor of 407 um beside it on
# Metal2 to Metal4, and global routing ended with overflow (run top-final-5).
set fifo_masters {}
foreach inst [$block getInsts] {
  if {[string match *u_event_fifo* [$inst getName]] && [[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend fifo_masters $inst
  }
}
if {[llength $fifo_masters] != 2} {
  error "expected two event FIFO SRAMs, found [llength $fifo_masters]"
}
set fifo_height [expr {double([[[lindex $fifo_masters 0] getMaster] getHeight]) / $units}]
set fifo_x [expr {$notch_x1 + $halo}]
set fifo_high_y [expr {$y1 - $halo - $fifo_height}]
set fifo_low_y [expr {$fifo_high_y - $fifo_height - $fifo_channel - 2 * $halo}]
place_macro -macro_name [[lindex $fifo_masters 0] getName] -location [list $fifo_x $fifo_low_y] -orientation MX
place_macro -macro_name [[lindex $fifo_masters 1] getName] -location [list $fifo_x $fifo_high_y] -orientation R0

# PINS
# ADC channels 0 to 7 enter on the notch's south edge above P0 and P1, channels 8 to 15
# on its east edge near its south end. Both edges lie inside the rectangular die, so
# these pins are placed one by one. The rest enter on the south edge at the spine.
# Each port of channels 0 to 7 stands straight above its pin on P0 or P1, and must lie
# on the notch's south edge.
for {set bit 0} {$bit < 96} {incr bit} {
  set inst [$block findInst [partition [expr {$bit / 48}]]]
  set iterm [$inst findITerm "adc_data\[[expr {$bit % 48}]\]"]
  set pin_x [expr {double([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 / $units}]
  if {$pin_x > $notch_x1 - 1.0} {
    error "adc_data\[$bit\] at x $pin_x lies east of the notch's south edge ($notch_x1)"
  }
  place_pin -pin_name "adc_data\[$bit\]" -layer Metal2 -pin_size {0.2 0.5} \
    -location [list $pin_x [expr {$notch_y0 - 0.25}]]
}
for {set bit 96} {$bit < 192} {incr bit} {
  place_pin -pin_name "adc_data\[$bit\]" -layer Metal3 -pin_size {0.5 0.2} \
    -location [list [expr {$notch_x1 + 0.25}] [expr {$notch_y0 + 20.0 + ($bit - 96) * 2.52}]]
}
place_pin -pin_name adc_clk -layer Metal3 -pin_size {0.5 0.2} -location [list [expr {$notch_x1 + 0.25}] [expr {$notch_y0 + 5.04}]]

set spine_x0 [expr {$p1_x + $partition_width}]

# SPINE CORNER
# At P1's north-east corner the spine's nets turn west into the top region, through
# P1's halos. Detailed routing left its 144 violations there after ten iterations
# (run top-final-2), and 4 after twenty (run top-dr-1), with no global-routing
# overflow. Cells are kept out of the spine's north end and the top region's edge
# beside that corner, so that the turning nets meet no pins there.
set p1_top [expr {$y0 + $partition_height}]
create_blockage -region [list [expr {$spine_x0 - $corner_keepout}] [expr {$p1_top - $corner_keepout}] \
  [expr {$spine_x0 + $halo + $corner_keepout}] [expr {$p1_top + $halo + $corner_keepout}]]
set south_pins [lmap term [$block getBTerms] {
  if {[string match adc_* [$term getName]] || [$term getSigType] in {POWER GROUND}} continue
  $term getName
}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$spine_x0 + 5}]-[expr {$spine_x0 + $spine - 5}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
