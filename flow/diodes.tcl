# PIN DIODES
# The SRAMs' views give their input pins no more than their own gate and wire, and the
# partition's view gives its pins nothing, so check_antennas passes nets into them that
# break the ratio in the GDS, where the metal and gates inside the macro count. Each
# input of a macro gets an antenna diode in the nearest free site, and so does each gate
# that a hardened block drives, and each gate behind a signal input of the level. A
# diode only protects the metal that joins it, so it stands beside the pin or gate that
# it guards. Clock nets and nets from tie cells are left out, since their drivers stand
# beside their loads.
set pin_diode_master sg13g2_antennanp
set pin_diode_reach 30.0                ;# um, a diode on the net this close serves the pin

proc pin_diode_clock_nets {} {
  set names [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set names [$net getName] 1
  }
  return $names
}

# A diode serves a pin when it stands within reach, or when it was placed for that pin
# and the legalizer found no free site closer.
proc pin_diode_net_served {net pin x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    set guards [odb::dbStringProperty_find $inst guards]
    if {$guards ne "NULL" && [$guards getValue] eq $pin} {
      return 1
    }
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) <= $reach && abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc pin_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Pins that want a diode: a list of ITerms.
proc pin_diode_targets {} {
  global hard_blocks
  set block [ord::get_db_block]
  set clock_nets [pin_diode_clock_nets]
  set targets {}
  set guarded_nets {}

  # Macro inputs
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[dict exists $clock_nets [$net getName]] || [pin_diode_tied $net]} continue
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] in $hard_blocks} {
        lappend guarded_nets $net
      }
    }
  }

  # Level inputs
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $clock_nets [$net getName]]} continue
    lappend guarded_nets $net
  }

  # Gates on guarded nets
  foreach net $guarded_nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [string match sg13g2_antenna* [$master getName]]} continue
      lappend targets $iterm
    }
  }
  return $targets
}

# Diodes for the targets that have none within reach. Only the new diodes move in
# legalization, so every other cell keeps its site. Returns the number added.
proc place_pin_diodes {} {
  global pin_diode_master pin_diode_reach
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($pin_diode_reach * $units)}]
  set master [[ord::get_db] findMaster $pin_diode_master]
  set width [$master getWidth]
  set index 0
  set added {}
  set added_names [dict create]
  foreach iterm [pin_diode_targets] {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[pin_diode_net_served $net $pin $x $y $reach]} continue
    while {[$block findInst "pin_diode_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "pin_diode_$index"]
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode guards $pin
    $diode setLocation [expr {max(0, $x - $width / 2)}] $y
    $diode setPlacementStatus PLACED
    lappend added $diode
    dict set added_names [$diode getName] 1
  }
  if {[llength $added] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
  }
  puts "pin diodes: [llength $added] added"
  return [llength $added]
}
