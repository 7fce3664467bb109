proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
    lappend cells $inst
  }
  return $cells
}

proc macro_area_with_halo {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    set margin [expr {round($halo * $units)}]
    set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
  }
  return $area
}

proc clock_slack {clock min_max scene} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    return "none"
  }
  set paths [find_timing_paths -path_delay $min_max -path_group $clock -group_path_count 1 -scenes $scene]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Area, utilization and slack of one stage, as a table for the run records.
proc report_stage {stage} {
  global build design halo blocked_area
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

  set cell_area 0.0
  set cells [standard_cells]
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set figures [dict create stage $stage cells [llength $cells] area_um2 [format %.0f $cell_area]]
  if {$core_area > 0} {
    set free_area [expr {$core_area - [macro_area_with_halo $halo] - $blocked_area}]
    dict set figures core_um2 [format %.0f $core_area]
    dict set figures free_um2 [format %.0f $free_area]
    dict set figures util_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]
  }
  if {[get_scenes] ne ""} {
    # The internal calls return seconds.
    set wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
    dict set figures wns_ns [format %.3f [expr {min($wns, 0.0)}]]
    dict set figures tns_ns [format %.3f $tns]
    dict set figures setup_slack_ns [format %.3f $wns]
    dict set figures clk_core_setup_ns [clock_slack clk_core max slow]
    dict set figures hold_slow_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}]]
    dict set figures hold_fast_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
  }

  set out [open $build/reports/$stage.metrics w]
  dict for {key value} $figures {
    puts $out "$key $value"
    puts "METRIC $stage $key $value"
  }
  close $out

  report_design_area
  if {[get_scenes] ne ""} {
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout slew cap} -digits 3 > $build/reports/$stage.setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 > $build/reports/$stage.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.drv.txt
  }
  report_cell_usage -file $build/reports/$stage.cells.txt
}
