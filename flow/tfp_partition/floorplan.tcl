set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# MACROS
# Every macro has its signal pins on its south edge, so R0 turns them down and MX up.
# From the south: template SRAM (pins up to the fit engine), fit engine band, matrix
# SRAM (pins down to the fit engine), ring SRAM 1 (pins up) and ring SRAM 0 (pins down)
# across the ring channel, then the pin band.
# The matrix and ring SRAMs stand sram_west_gap east of the core's west edge. Their
# obstructions cover Metal1 to Metal3 and most of Metal4, so with the column flush west
# every net between the ring channel and the bands north and south of it had to leave
# by the corridor east of the column, and global routing left some over the SRAMs
# (run partition-floorplan-3). The west gap gives those nets a second way round.
proc macro_by_path {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set template [macro_by_path *u_template_sram* RM_IHPSG13_1P_512x64_c2_bm_bist]
set matrix [macro_by_path *u_matrix_sram* RM_IHPSG13_1P_64x64_c2_bm_bist]
set ring_0 [macro_by_path *u_ring_sram_0* RM_IHPSG13_2P_256x32_c2_bm_bist]
set ring_1 [macro_by_path *u_ring_sram_1* RM_IHPSG13_2P_256x32_c2_bm_bist]

set ring_0_y [snap [expr {$core_top - $pin_band - $halo - [macro_height $ring_0]}] 0.01]
set ring_1_y [snap [expr {$ring_0_y - $ring_channel - 2 * $halo - [macro_height $ring_1]}] 0.01]
set matrix_y [snap [expr {$ring_1_y - 2 * $halo - [macro_height $matrix]}] 0.01]

place_macro -macro_name [$template getName] -location [list $core_x $core_y] -orientation MX
place_macro -macro_name [$matrix getName] -location [list [expr {$core_x + $sram_west_gap}] $matrix_y] -orientation R0
place_macro -macro_name [$ring_1 getName] -location [list [expr {$core_x + $sram_west_gap}] $ring_1_y] -orientation MX
place_macro -macro_name [$ring_0 getName] -location [list [expr {$core_x + $sram_west_gap}] $ring_0_y] -orientation R0

# CORRIDOR
# East of the SRAM column every net between the pin band and the fit engine band shares
# one corridor, whose Metal2 and Metal4 tracks the cells placed there also need. Hard
# placement blockages in upright stripes keep part of the corridor free of cells, so that
# its tracks carry the through nets.
if {$corridor_blocked > 0} {
  set corridor_bottom [expr {$matrix_y - $halo}]
  set corridor_top [expr {$ring_0_y + [macro_height $ring_0] + $halo}]
  set core_right [expr {double([$core xMax]) / $units}]
  set corridor_left $core_right
  foreach inst [list $matrix $ring_0 $ring_1] {
    set right [expr {double([[$inst getBBox] xMax]) / $units + $halo}]
    if {$right < $corridor_left} {set corridor_left $right}
  }
  # Stripes start at the core's east edge, so that the edge column stays free.
  set stripe_pitch [expr {$corridor_blocked + $corridor_free}]
  for {set x [expr {$core_right - $corridor_free - $corridor_blocked}]} {$x >= $corridor_left} \
      {set x [expr {$x - $stripe_pitch}]} {
    set stripe_bottom $corridor_bottom
    foreach inst [list $matrix $ring_0 $ring_1] {
      set box [$inst getBBox]
      set right [expr {double([$box xMax]) / $units + $halo}]
      set top [expr {double([$box yMax]) / $units + $halo}]
      # Left of this macro's halo edge the stripe starts above it.
      if {$x < $right && $top > $stripe_bottom} {set stripe_bottom $top}
    }
    odb::dbBlockage_create $block [expr {round($x * $units)}] [expr {round($stripe_bottom * $units)}] \
      [expr {round(($x + $corridor_blocked) * $units)}] [expr {round($corridor_top * $units)}]
  }
}

# FIT ENGINE FENCE
# Once the fit band is full, the placer spreads fit engine gates into the ring channel
# and the pin band, and their nets then run straight over the SRAMs, where no vertical
# track is free. The fit engine's registers and the gates that feed only them are kept
# in an exclusive region over the fit engine band. The window loader is
# left out, because it reads the ring SRAMs across the ring channel.
proc fan_in_cone {seeds} {
  set cone [dict create]
  set pending {}
  foreach inst $seeds {
    lappend pending $inst
  }
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term isClocked]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $cone $source]} continue
        dict set cone $source 1
        lappend pending $source
      }
    }
  }
  return $cone
}

if {$fit_fence} {
  set fit_registers {}
  set other_registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set name [$inst getName]
    if {[string match u_fit_engine.* $name] && ![string match u_fit_engine.u_window_loader.* $name]} {
      lappend fit_registers $inst
    } else {
      lappend other_registers $inst
    }
  }
  set other_cone [fan_in_cone $other_registers]
  set members $fit_registers
  dict for {inst _} [fan_in_cone $fit_registers] {
    if {![dict exists $other_cone $inst]} {
      lappend members $inst
    }
  }

  # The placer takes a region's bounding box as free space and would put members over
  # the SRAMs, so the region is the fit engine band alone.
  set margin [expr {round($halo * $units)}]
  set region [odb::dbRegion_create $block fit_engine]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {[[$template getBBox] yMax] + $margin}] \
    [$core xMax] [expr {[[$matrix getBBox] yMin] - $margin}]
  set group [odb::dbGroup_create $region fit_engine]
  foreach inst $members {
    $group addInst $inst
  }
  set member_area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  puts "fit engine fence: [llength $members] cells, [format %.0f $member_area] um2"
}

# PINS
# ADC inputs on the west part of the north edge, core-side pins on the north part of
# the east edge, matching the top's partition placement. The ADC pins stand in bit
# order at a fixed pitch, so that at the top each ADC port stands straight above its
# pin in P0 and P1 within the notch's south edge, and the 96 nets of P2 and P3 reach
# their pins in order. Left to the pin placer, the 48 pins fell between 458 and 493 um
# out of order, and the top's channel between P2 and P3 overflowed there (run
# top-final-1).
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

set adc_bits 0
foreach term [$block getBTerms] {
  if {[string match adc_data* [$term getName]]} {
    incr adc_bits
  }
}
for {set bit 0} {$bit < $adc_bits} {incr bit} {
  place_pin -pin_name "adc_data\[$bit\]" -layer Metal2 -pin_size {0.2 0.5} \
    -location [list [expr {$adc_pin_start + $bit * $adc_pin_pitch}] [expr {$die_height - 0.25}]]
}
set core_side_pins [lmap term [$block getBTerms] {
  if {[string match adc_data* [$term getName]] || [$term getSigType] in {POWER GROUND}} continue
  $term getName
}]
set_io_pin_constraint -pin_names $core_side_pins -region right:[expr {$die_height - 240}]-[expr {$die_height - 20}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# INPUT DIODES
# The partition's abstract gives its input pins no gate area, so at the top a long wire
# into one of them can break the antenna rule in the GDS while the top's antenna check
# passes. Each signal input but the clocks gets an antenna diode in the row at its pin,
# fixed there before placement.
# The proc runs after the rows are cut round the macros (flow/floorplan.tcl), since
# cut_rows leaves a row whole where it holds a placed cell.
proc place_input_diodes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_width [$diode_master getWidth]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set row_fill [dict create]
  set diodes 0
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term getName] in $clock_ports} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_index [expr {min(($pin_y - [$core yMin]) / $row_height, [$core dy] / $row_height - 1)}]
    set row_y [expr {[$core yMin] + $row_index * $row_height}]
    set orient [dict get $row_orient $row_y]
    if {$pin_x >= [$core xMax]} {
      # East edge: diodes stack westward from the core's east edge.
      set taken [expr {[dict exists $row_fill $row_index] ? [dict get $row_fill $row_index] : 0}]
      set x [expr {[$core xMax] - ($taken + 1) * $diode_width}]
      dict set row_fill $row_index [expr {$taken + 1}]
    } else {
      # North edge: the diode centred on the pin, its left edge rounded up to a site, so
      # that diodes at pins one diode width apart abut.
      set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
      set offset [expr {$pin_x - [$core xMin] - $diode_width / 2}]
      set x [expr {[$core xMin] + max(0, ($offset + $site_width - 1) / $site_width) * $site_width}]
    }
    set inst [odb::dbInst_create $block $diode_master "input_diode_[incr diodes]"]
    [$inst findITerm A] connect [$term getNet]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
  }
  puts "input diodes: $diodes"
}
