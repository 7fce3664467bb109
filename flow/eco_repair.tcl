# Repair on the routed database, for the ECO stage (flow/eco.tcl). The repair times
# the wires as sign-off extracts them, sizes cells and adds buffers, and takes the
# wires off every net of a cell that is new, moved or changed, so that the ECO's
# detailed routing routes those nets again.

# PARASITICS
# Sign-off's extraction of a database (flow/eco_extract.tcl, in a session of its own),
# read for each corner of this session. Nets without wires get no parasitics here.
proc extract_as_signoff {odb name} {
  global build corners flow_dir
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $build/$name
  exec [info nameofexecutable] -no_splash -exit -log $build/${name}_extract.log $flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

# Each cell's master, place and orientation.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Slew, capacitance and hold repair, legalization, and the wires taken off every net
# of a cell that is new, moved or changed. Returns the number of those nets.
proc repair_on_routes {} {
  global build hold_margin flow_dir signal_layers layer_adjustments electrical_margin
  set block [ord::get_db_block]
  remove_fillers
  # Incremental global routing gives the new and moved cells' nets their guides, with
  # the route stage's layers and reserves.
  set_routing_layers -signal $signal_layers -clock $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  source $flow_dir/channels.tcl
  global_route -start_incremental -allow_congestion
  set before [cell_places]
  report_check_types -max_slew -max_capacitance -violators > $build/reports/eco.electrical_before.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/eco.hold_before.txt
  # The margins are those of the route stage's repair: sign-off's extraction is read
  # here, so they only keep the pins clear of the limits.
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -hold -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 5
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  set after [cell_places]
  set nets [dict create]
  set changed 0
  dict for {name place} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: repair: $changed cells new, moved or changed, [dict size $nets] nets to route again"
  return [dict size $nets]
}
