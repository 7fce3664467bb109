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
place_macro -macro_name [$matrix getName] -location [list $core_x $matrix_y] -orientation R0
place_macro -macro_name [$ring_1 getName] -location [list $core_x $ring_1_y] -orientation MX
place_macro -macro_name [$ring_0 getName] -location [list $core_x $ring_0_y] -orientation R0

# PINS
# ADC inputs on the west part of the north edge, core-side pins on the north part of
# the east edge, matching the top's partition placement.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

set adc_pins [lmap term [$block getBTerms] {
  if {![string match adc_data* [$term getName]]} continue
  $term getName
}]
set core_side_pins [lmap term [$block getBTerms] {
  if {[string match adc_data* [$term getName]] || [$term getSigType] in {POWER GROUND}} continue
  $term getName
}]
set_io_pin_constraint -pin_names $adc_pins -region top:20-[expr {0.4 * $die_width}]
set_io_pin_constraint -pin_names $core_side_pins -region right:[expr {$die_height - 240}]-[expr {$die_height - 20}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
