set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_high_master [[ord::get_db] findMaster sg13g2_tiehi]

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_port_[string map {[ _ ] {}} $name]"]
    $term connect $net
  }
  return $net
}

# The RTL ties scan outputs low. The port leaves its tie net and joins the chain's end.
proc connect_output {name data_net} {
  set term [[ord::get_db_block] findBTerm $name]
  set old_net [$term getNet]
  $term disconnect
  $term connect $data_net
  if {$old_net eq "NULL" || $old_net eq $data_net} return
  if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  } elseif {[$old_net getName] eq $name} {
    # Synthesis can make the port's tie-low net the shared constant of other pins.
    # Left under the port's name, the written netlist joins it to the port again.
    $old_net rename "scan_constant_[string map {[ _ ] {}} $name]"
  }
}

proc new_net {base} {
  global scan_net_count
  incr scan_net_count
  return [odb::dbNet_create [ord::get_db_block] "scan_${base}_$scan_net_count"]
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A negative-level latch on the launching clock holds the last bit of one domain
# through the high phase, so the next domain's flops can sample it without a race.
proc add_lockup {name data_net clock_net anchor} {
  global lockup_master tie_high_net
  set latch [odb::dbInst_create [ord::get_db_block] $lockup_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $tie_high_net
  set out [new_net lockup]
  [$latch findITerm Q] connect $out
  place_beside $latch $anchor
  return $out
}

# Serpentine order through rows of 40 um, so that neighbours in a chain are
# neighbours on the die.
proc serpentine {insts} {
  set band_height [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set band [expr {[$box yMin] / $band_height}]
    set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $band $x $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_flops_of {clock taken_name} {
  upvar $taken_name taken
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[info exists taken([$inst getName])] || [$inst findITerm SCD] eq "NULL"} continue
    set taken([$inst getName]) 1
    lappend flops $inst
  }
  return $flops
}

# SEGMENT ENDS
# The flop that ends a segment also drives a lockup latch, which is not a scan mux. It
# must not be a synchronizer's first stage, which may feed only its second stage, and
# it should have a working reset, so that the chain's end is known after reset in
# functional mode (a flop without a reset has its reset pin tied high). The flop that
# best meets both, counted from the end, is moved to the end.
proc has_reset {flop} {
  set iterm [$flop findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
proc end_segment_well {flops} {
  set best -1
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {[string match *stage1* [$flop getName]]} continue
    if {[has_reset $flop]} {
      set best $index
      break
    }
    if {$best < 0} {
      set best $index
    }
  }
  if {$best < 0} {
    error "scan: every flop of a segment is a synchronizer's first stage"
  }
  return [concat [lreplace $flops $best $best] [list [lindex $flops $best]]]
}

# DOMAINS
# Each chain holds its share of every domain, in the order of scan_domains, with a
# lockup latch after each domain.
array set taken {}

# DIVIDERS
# A clock divider is clocked at the root of the tree, ahead of every register that it
# clocks, and in shift a chain through it would see the whole insertion delay as skew
# (4.3 ns at the top, run own-checks-4). It stays out of the chains and holds its value
# while scan_en is high, since test_mode bypasses it.
source $flow_dir/clocks.tcl
set enable_net [port_net scan_en]
foreach name [clock_dividers] {
  set divider [$block findInst $name]
  if {$divider eq "NULL" || [$divider findITerm SCD] eq "NULL"} continue
  [$divider findITerm SCD] connect [[$divider findITerm Q] getNet]
  [$divider findITerm SCE] connect $enable_net
  set taken($name) 1
  puts "scan: divider $name holds in shift"
}
set segments {}
foreach clock $scan_domains {
  set flops [serpentine [scan_flops_of $clock taken]]
  set share [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict lappend segments $chain [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  }
}

set tie_high [odb::dbInst_create $block $tie_high_master scan_tie_high]
set tie_high_net [odb::dbNet_create $block scan_tie_high_net]
[$tie_high findITerm L_HI] connect $tie_high_net

set enable_net [port_net scan_en]
set scan_net_count 0
set lockups 0

# STITCHING
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set data_net [port_net [dict get $scan_inputs $chain]]
  set anchor NULL
  foreach flops [dict get $segments $chain] {
    if {[llength $flops] == 0} continue
    set flops [end_segment_well $flops]
    foreach flop $flops {
      [$flop findITerm SCD] connect $data_net
      [$flop findITerm SCE] connect $enable_net
      set data_net [[$flop findITerm Q] getNet]
      if {$data_net eq "NULL"} {
        set data_net [new_net q]
        [$flop findITerm Q] connect $data_net
      }
    }
    set anchor [lindex $flops end]
    set clock_net [[$anchor findITerm CLK] getNet]
    set data_net [add_lockup scan_lockup_${chain}_$lockups $data_net $clock_net $anchor]
    incr lockups
  }

  # A hardened block continues the chain from its scan input to its scan output.
  if {[dict exists $scan_blocks $chain]} {
    lassign [dict get $scan_blocks $chain] inst_name in_pin out_pin
    set inst [$block findInst $inst_name]
    set in_term [$inst findITerm $in_pin]
    $in_term disconnect
    $in_term connect $data_net
    set out_term [$inst findITerm $out_pin]
    set data_net [$out_term getNet]
    if {$data_net eq "NULL"} {
      set data_net [new_net block]
      $out_term connect $data_net
    }
  }

  # The last latch of a chain that ends in this block stands at its scan output pin.
  set out_name [dict get $scan_outputs $chain]
  connect_output $out_name $data_net
  if {![dict exists $scan_blocks $chain]} {
    set pin_box [[lindex [[$block findBTerm $out_name] getBPins] 0] getBBox]
    set latch [[lindex [$data_net getITerms] 0] getInst]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$latch getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$latch getMaster] getHeight])}]
    $latch setLocation $x $y
  }
}
place_beside $tie_high [$block findInst scan_lockup_0_0]
puts "scan: $scan_chains chains, $lockups lockup latches"
