set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# HUB
# clk_smp is created on the clock mux behind the divider register, and the other clock
# muxes are cells of the same master on the clk_core port net.
set smp_mux [sta::sta_to_db_inst [[get_property [get_clocks clk_smp] sources] instance]]
set divider [$block findInst [lindex [clock_dividers] 0]]
if {$divider eq "NULL"} {
  error "no divider register drives [$smp_mux getName]"
}
set core_net [[$block findBTerm clk_core] getNet]
set divider_clock [$divider findITerm CLK]
set smp_test_pin [$smp_mux findITerm A1]
set mux_test_pins [lmap iterm [$core_net getITerms] {
  if {[$iterm getInst] eq $smp_mux || [[$iterm getInst] getMaster] ne [$smp_mux getMaster]} continue
  set iterm
}]

# The tree builder clones a clock mux whose loads are spread, which would double the
# hub's muxes. They are fixed so that it leaves them alone.
foreach iterm [concat $mux_test_pins $smp_test_pin] {
  [$iterm getInst] setPlacementStatus FIRM
}

# FORWARDED CLOCK
# adc_clk and the partitions' clk_smp pins share the mux output net, and two clocks whose
# roots are one net stop the tree builder with CTS-0114. The port gets a driver of its
# own, which is also where its balance buffers go.
set adc_port [get_property [get_clocks clk_adc] sources]
set adc_term [$block findBTerm [get_full_name $adc_port]]
set adc_box [[lindex [$adc_term getBPins] 0] getBBox]
insert_buffer -buffer_cell $branch_buffer -load_pins [get_ports [get_full_name $adc_port]] \
  -location [list [expr {double([$adc_box xMax]) / $units + 10}] [expr {double([$adc_box yMin]) / $units}]] \
  -buffer_name adc_clk_driver -net_name adc_clk_driver
set adc_driver [[[$adc_term getNet] getFirstOutput] getInst]

# PINS TAKEN OFF THE TREE
# The tree builder puts every hardened block, SRAM and clock mux input on one macro tree
# and delays the registers to the latest of them, the divider among them. These pins
# leave their nets while it runs, and come back below on branches of their own.
set block_pins {}
foreach clock {clk_core clk_smp} {
  foreach pin [block_clock_pins $clock] {
    dict set block_pins [get_full_name $pin] [list $clock [sta::sta_to_db_pin $pin]]
  }
}
set sram_pins {}
foreach clock [tree_clocks] {
  foreach pin [sram_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sram_pins [get_full_name $pin] [list $clock [$iterm getNet] $iterm]
  }
}
set detached [list $divider_clock $smp_test_pin {*}$mux_test_pins]
foreach pins [list $block_pins $sram_pins] {
  dict for {name pin} $pins {
    lappend detached [lindex $pin end]
  }
}
foreach iterm $detached {
  $iterm disconnect
}

# PLACEABLE AREA
# Trunks and branches are routed over a grid of the cells that hold rows and no
# blockage, so that their repeaters land where the placer can legalize them.
set grid [expr {round($branch_grid * $units)}]
array set placeable {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {([$box yMin] + [$box yMax]) / 2 / $grid}]
  for {set i [expr {[$box xMin] / $grid}]} {$i <= [$box xMax] / $grid} {incr i} {
    set placeable($i,$j) 1
  }
}
# A blockage takes the cells whose centres it covers, so that the narrow entry rows
# between the channel's blockage and the notch's stay open.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set i [expr {[$box xMin] / $grid}]} {$i <= [$box xMax] / $grid} {incr i} {
    if {($i + 0.5) * $grid < [$box xMin] || ($i + 0.5) * $grid > [$box xMax]} continue
    for {set j [expr {[$box yMin] / $grid}]} {$j <= [$box yMax] / $grid} {incr j} {
      if {($j + 0.5) * $grid < [$box yMin] || ($j + 0.5) * $grid > [$box yMax]} continue
      unset -nocomplain placeable($i,$j)
    }
  }
}

proc nearest_placeable {x y} {
  global placeable grid
  set best ""
  set best_distance 0
  foreach cell [array names placeable] {
    lassign [split $cell ,] i j
    set distance [expr {abs(($i + 0.5) * $grid - $x) + abs(($j + 0.5) * $grid - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $i $j]
      set best_distance $distance
    }
  }
  return $best
}

# Shortest path over placeable cells, as a list of grid cells
proc grid_route {from to} {
  global placeable
  set start [nearest_placeable {*}$from]
  set goal [nearest_placeable {*}$to]
  array set parent [list [join $start ,] ""]
  set front [list $start]
  while {[llength $front] > 0 && ![info exists parent([join $goal ,])]} {
    set next {}
    foreach cell $front {
      lassign $cell i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set key [expr {$i + $di}],[expr {$j + $dj}]
        if {![info exists placeable($key)] || [info exists parent($key)]} continue
        set parent($key) [join $cell ,]
        lappend next [list [expr {$i + $di}] [expr {$j + $dj}]]
      }
    }
    set front $next
  }
  set path {}
  for {set key [join $goal ,]} {$key ne ""} {set key $parent($key)} {
    set path [linsert $path 0 [split $key ,]]
  }
  return $path
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [lrange [$driver getAvgXY] 1 2]
}

# A chain of repeaters from the driver of a net to some pins, one every
# branch_buffer_distance along the route, the last beside the pins. Returns the net
# that drives the pins.
proc add_branch {name source_net pins} {
  global block grid branch_buffer branch_buffer_distance units branch_nets
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set route [grid_route [driver_location $source_net] [list [mean $xs] [mean $ys]]]
  set step [expr {max(1, round($branch_buffer_distance * $units / $grid))}]
  set cells {}
  for {set index 0} {$index < [llength $route]} {incr index $step} {
    lappend cells [lindex $route $index]
  }
  if {([llength $route] - 1) % $step != 0} {
    lappend cells [lindex $route end]
  }
  set master [[ord::get_db] findMaster $branch_buffer]
  set net $source_net
  set count 0
  foreach cell $cells {
    lassign $cell i j
    set repeater [odb::dbInst_create $block $master ${name}_$count]
    $repeater setLocation [expr {$i * $grid + $grid / 2}] [expr {$j * $grid + $grid / 2}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$count]
    $net setSigType CLOCK
    lappend branch_nets $net
    [$repeater findITerm X] connect $net
    incr count
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# REGISTER TREES
# Non-default rules on the root nets stop repair_timing later with ODB-0445. The tree
# builder's obstruction-aware legalization moves buffers that land on the FIFO SRAMs
# or the notch to the left of the die, where the placer cannot legalize them
# (DPL-0036), so it is turned off and the detailed placer moves them instead.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets \
  -apply_ndr none \
  -no_obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_tree

# ROOT BUFFER
# The clk_core port drove every tree root and the muxes' test inputs over long wires,
# 265 fF, and its 0.43 ns ramp cost the first stage 0.16 ns more (run top-signoff-6).
# A large buffer beside the port now drives them all. It goes in after the tree
# builder, which builds nothing below a net that already holds a buffer (CTS-0105).
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
insert_buffer -buffer_cell $branch_buffer -net clk_core \
  -location [list [expr {double([$port_box xMin]) / $units}] [expr {double([$port_box yMax]) / $units + 5}]] \
  -buffer_name clk_core_root -net_name clk_core_root
set root_buffer [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
set core_net [[$root_buffer findITerm X] getNet]
$core_net setSigType CLOCK

# LEAF TRIM
foreach clock {clk_core clk_apb clk_ro} {
  trim_early_leaves $clock $trim_window $trim_buffer
}
detailed_placement
estimate_parasitics -placement
set tree_roots [lmap iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]

proc sta_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}

# Clock arrival at a pin from the clock port, empty where the clock does not reach
proc arrival {iterm clock} {
  sta::worst_slack_cmd max
  set time [clock_pin_arrival [sta_pin $iterm] $clock]
  if {$time eq ""} {
    return ""
  }
  return [expr {$time - [clock_source_arrival $clock]}]
}

# Balance buffers in front of some pins, until the clock at one pin arrives within half
# a buffer of the target. The first batch stops short, because the buffer delay is only
# known once one is in. A batch is laid out in one row beside the pins, so that the
# detailed placer hardly moves it.
proc pad_to {pins measured clock target} {
  global balance_buffer balance_step balance_buffer_limit balance_trim_buffers units
  set width [expr {double([[[ord::get_db] findMaster $balance_buffer] getWidth]) / $units}]
  set step $balance_step
  set count 0
  set now [arrival $measured $clock]
  # The first batch assumes balance_step a buffer, which can be short by a third, so
  # it takes only part of the way (one such batch overshot by 0.27 ns, run top-final-3).
  set share 0.6
  while {$target - $now > $step / 2 && $count < $balance_buffer_limit} {
    lassign [lmap value [lrange [[lindex $pins 0] getAvgXY] 1 2] {expr {double($value) / $units}}] x y
    set batch [expr {max(1, int($share * ($target - $now) / $step + 0.5))}]
    for {set k 0} {$k < $batch} {incr k} {
      set name [string map {/ _ . _ \[ _ \] _} [[lindex $pins 0] getName]]_balance
      insert_buffer -buffer_cell $balance_buffer -load_pins [lmap iterm $pins {sta_pin $iterm}] \
        -location [list [expr {$x - ($batch - $k) * $width}] $y] -buffer_name $name -net_name $name
    }
    incr count $batch
    estimate_parasitics -placement
    set before $now
    set now [arrival $measured $clock]
    set step [expr {max(0.02, ($now - $before) / $batch)}]
    set share 1.0
  }

  # The last balance buffer takes the size that comes closest to the target, which
  # splits the step of one buffer. Where none was needed, the pins' own repeater may
  # only step down to the largest of those sizes, since it drives a long route.
  set last [[[lindex $pins 0] getNet] getFirstOutput]
  if {$last ne "NULL" && [llength [[$last getNet] getITerms]] == [llength $pins] + 1} {
    set last [$last getInst]
    set best [$last getMaster]
    set best_error [expr {abs($now - $target)}]
    foreach name [expr {$count > 0 ? $balance_trim_buffers : [lrange $balance_trim_buffers end end]}] {
      $last swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set time [arrival $measured $clock]
      if {abs($time - $target) < $best_error} {
        set best [$last getMaster]
        set best_error [expr {abs($time - $target)}]
      }
    }
    $last swapMaster $best
    estimate_parasitics -placement
    set now [arrival $measured $clock]
  }
  puts "[[lindex $pins 0] getName]: $count balance buffers, [format %.3f $now] ns for [format %.3f $target] ns"
  return $now
}

# Whether a net hangs from a clock's root net through buffers alone, that is, not
# behind a clock gate
proc ungated {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![get_property [get_lib_cells -of_objects [sta::find_instance [[$driver getInst] getName]]] is_buffer]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Attach a pin to the latest ungated net of the clock's register tree near it that
# still arrives before the target and has room under the fanout limit, then balance it
# to the target. The search widens from 100 um until such a net is found. The pin hangs
# from that net on a branch of repeaters of its own, the first beside the net's driver:
# wired straight to the net, the two FIFO SRAMs' B_CLK pins put 0.29 pF of wire on a
# clk_ro tree net 1,250 um away, and the 75 readout registers under it came 0.3 ns
# behind the rest of their domain (run top-patch-2). A branch whose pin still arrives
# after the target is taken out again, and the search asks for a net that much earlier.
proc remove_branch {iterm nets} {
  global block branch_nets
  $iterm disconnect
  foreach net $nets {
    set driver [$net getFirstOutput]
    set branch_nets [lsearch -all -inline -not -exact $branch_nets $net]
    odb::dbNet_destroy $net
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
}

proc attach_to_tree {iterm clock root target} {
  global block units branch_nets sram_branch_attempts
  lassign [$iterm getAvgXY] found x y
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] >= 8 || $net in $branch_nets} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![ungated $net $root]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net $driver]
  }
  set candidates [lsort -real -index 0 $candidates]
  set name [string map {/ _ . _ \[ _ \] _} [$iterm getName]]_branch
  set branch_delay 0.0
  for {set attempt 0} {$attempt < $sram_branch_attempts} {incr attempt} {
    set best ""
    set best_time 0
    for {set radius [expr {100 * $units}]} {$best eq "" && $radius < [lindex $candidates end 0] * 2} {set radius [expr {2 * $radius}]} {
      foreach candidate $candidates {
        lassign $candidate distance net driver
        if {$distance > $radius} break
        set time [arrival $driver $clock]
        if {$time eq "" || $time > $target - 0.05 - $branch_delay || ($best ne "" && $time <= $best_time)} continue
        set best $net
        set best_time $time
      }
    }
    if {$best eq ""} {
      error "no net of $clock arrives before [format %.3f [expr {$target - $branch_delay}]] ns near [[$iterm getInst] getName]"
    }
    set before [llength $branch_nets]
    add_branch ${name}_$attempt $best [list $iterm]
    set nets [lrange $branch_nets $before end]
    estimate_parasitics -placement
    set now [arrival $iterm $clock]
    set branch_delay [expr {$now - $best_time}]
    puts "[$iterm getName]: on [$best getName] at [format %.3f $best_time] ns, [llength $nets] repeaters, [format %.3f $now] ns"
    if {$now <= $target + 0.02 || $attempt == $sram_branch_attempts - 1} {
      return [pad_to [list $iterm] $iterm $clock $target]
    }
    remove_branch $iterm $nets
    estimate_parasitics -placement
  }
}

# HUB BRANCH
# A trunk runs from the clk_core port to the divider. The divider, the sample mux's test
# input and the partitions' clk_core branches hang on its end, so that both clocks leave
# the hub on matched branches. The sample mux is a small cell, so a repeater beside it
# drives the clk_smp branches and adc_clk.
set branch_nets {}
set hub_net [add_branch clk_hub $core_net [list $divider_clock $smp_test_pin]]
set smp_hub [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] clk_smp_hub]
$smp_hub setLocation {*}[$smp_mux getLocation]
$smp_hub setPlacementStatus PLACED
[$smp_hub findITerm A] connect [[$smp_mux findITerm X] getNet]
set smp_net [odb::dbNet_create $block clk_smp_hub]
$smp_net setSigType CLOCK
[$smp_hub findITerm X] connect $smp_net
[$adc_driver findITerm A] disconnect
[$adc_driver findITerm A] connect $smp_net
lappend branch_nets $smp_net

# clk_core leaves the hub through its own repeater, delayed to the clk_smp repeater's
# output, so that both clocks set out for the partitions together and each branch
# only makes up for its own length.
set core_hub [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] clk_core_hub]
$core_hub setLocation {*}[$smp_mux getLocation]
$core_hub setPlacementStatus PLACED
[$core_hub findITerm A] connect $hub_net
set core_hub_net [odb::dbNet_create $block clk_core_hub]
$core_hub_net setSigType CLOCK
[$core_hub findITerm X] connect $core_hub_net
lappend branch_nets $core_hub_net
estimate_parasitics -placement
pad_to [list [$core_hub findITerm A]] [$core_hub findITerm X] clk_core [arrival [$smp_hub findITerm X] clk_smp]

# PARTITION BRANCHES
dict for {name pin} $block_pins {
  lassign $pin clock iterm
  add_branch [string map {/ _ . _} $name] [expr {$clock eq "clk_smp" ? $smp_net : $core_hub_net}] [list $iterm]
}
estimate_parasitics -placement

# CLOCK BALANCE
# The partitions' pins of both clocks are balanced to the latest of them. The top's
# registers then get the middle of the partitions' clock window from their Liberty
# views (half way between min_clock_tree_path and max_clock_tree_path) on top, so that
# both levels' registers of one domain are centred on one time.
set latest 0.0
dict for {name pin} $block_pins {
  lassign $pin clock iterm
  set latest [expr {max($latest, [arrival $iterm $clock])}]
  set window($clock) [block_latency [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
}
set core_middle [expr {[tcl::mathop::+ {*}$window(clk_core)] / 2}]
set smp_middle [expr {[tcl::mathop::+ {*}$window(clk_smp)] / 2}]
set register_mean [mean [register_clock_arrivals clk_core]]
set pin_target [expr {max($latest, $register_mean - $core_middle)}]
puts "clock balance: latest partition pin [format %.3f $latest] ns, register mean [format %.3f $register_mean] ns"
# Each branch is balanced ahead of its last repeater, which keeps driving the route to
# the pin.
dict for {name pin} $block_pins {
  lassign $pin clock iterm
  set repeater [[[$iterm getNet] getFirstOutput] getInst]
  pad_to [list [$repeater findITerm A]] $iterm $clock $pin_target
}

set register_target [expr {$pin_target + $core_middle}]
set root [lindex $tree_roots 0]
pad_to $tree_roots $root clk_core [expr {[arrival $root clk_core] + $register_target - $register_mean}]
puts "clock balance: register mean [format %.3f [mean [register_clock_arrivals clk_core]]] ns for [format %.3f $register_target] ns"

# adc_clk leaves with the partitions' sample registers, the middle of their clk_smp window.
pad_to [list [$adc_driver findITerm A]] [$adc_driver findITerm X] clk_smp [expr {$pin_target + $smp_middle}]

# The nets from the hub to the partitions and adc_clk take no other load.
foreach iterm [concat [lmap pin [dict values $block_pins] {lindex $pin 1}] [$adc_driver findITerm A]] {
  for {set net [$iterm getNet]} {$net ni [list $hub_net $smp_net]} {set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]} {
    lappend branch_nets $net
  }
}

# SRAMS
# The plan lets an SRAM clock lead its domain's registers by up to 0.4 ns, which helps
# the read path and the input hold. The SRAM's hold time is 0.95 ns at the slow
# corner, so each port's clock also leads the registers that launch into that port's
# inputs: balanced to the domain's mean alone, the FIFO's write clock came 0.4 ns after
# the register that drives A_DIN[29] and missed hold by 0.164 ns (run top-signoff-6).
proc launch_arrivals {iterm clock} {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set inputs {}
  foreach other [$inst getITerms] {
    set name [[$other getMTerm] getName]
    if {[string index $name 0] ne $port || ![$other isInputSignal] || [string match *CLK $name]} continue
    if {[$other getNet] eq "NULL"} continue
    lappend inputs $other
  }
  # The launching registers are found backward through at most six gates.
  set arrivals {}
  set seen [dict create]
  set front $inputs
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach input $front {
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[dict exists $seen [$cell getName]]} continue
      dict set seen [$cell getName] 1
      set clock_pin [$cell findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set time [clock_pin_arrival [sta_pin $clock_pin] $clock]
        if {$time ne ""} {
          lappend arrivals [expr {$time - [clock_source_arrival $clock]}]
        }
        continue
      }
      foreach other [$cell getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend next $other
        }
      }
    }
    set front $next
  }
  return $arrivals
}
dict for {name pin} $sram_pins {
  lassign $pin clock root iterm
  set target [expr {[mean [register_clock_arrivals $clock]] - $sram_clock_lead}]
  set launches [launch_arrivals $iterm $clock]
  if {[llength $launches] > 0} {
    set target [expr {min($target, [lmin $launches] - $sram_clock_lead)}]
  }
  puts "[$iterm getName]: [llength $launches] launching registers, target [format %.3f $target] ns"
  attach_to_tree $iterm $clock $root $target
}

# CLOCK MUX TEST INPUTS
# In shift the muxes pass clk_core to every domain. Each test input takes the clk_core
# port net again, with balance buffers so that, through its mux, the domain's registers
# get the clk_core registers' mean, or the mean of the clk_core registers that they
# launch into where that is later, plus shift_test_lag. The APB registers launch
# straight into about 700 configuration image registers on a gated clk_core branch,
# level with them at the slow corner but 0.22 ns after them at the fast one, where
# wires weigh more, and hold repair in shift took 1,188 delay cells (trial run
# top-cts-2). The sample mux's test input matches the divider's output.
proc capture_mean {clock capture_clock} {
  global block
  set arrivals {}
  set seen [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    set front [list [[sta::sta_to_db_inst $cell] findITerm Q]]
    for {set depth 0} {$depth < 2 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach output $front {
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[dict exists $seen [$inst getName]]} continue
          dict set seen [$inst getName] 1
          set clock_pin [$inst findITerm CLK]
          if {$clock_pin ne "NULL"} {
            set time [arrival $clock_pin $capture_clock]
            if {$time ne ""} {
              lappend arrivals $time
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              lappend next $other
            }
          }
        }
      }
      set front $next
    }
  }
  return $arrivals
}
set core_mean [mean [register_clock_arrivals clk_core]]
foreach iterm $mux_test_pins {
  set mux [$iterm getInst]
  set clock [lindex [lmap object [get_property [sta_pin [$mux findITerm X]] clocks] {get_property $object name}] 0]
  set domain_delay [expr {[mean [register_clock_arrivals $clock]] - [arrival [$mux findITerm A0] $clock]}]
  set captures [capture_mean $clock clk_core]
  set target_mean $core_mean
  if {[llength $captures] > 0} {
    set target_mean [expr {max($core_mean, [mean $captures])}]
  }
  set target_mean [expr {$target_mean + $shift_test_lag}]
  puts "[$iterm getName]: $clock into [llength $captures] clk_core registers, shift target mean [format %.3f $target_mean] ns"
  $iterm connect $core_net
  estimate_parasitics -placement
  pad_to [list $iterm] $iterm clk_core [expr {$target_mean - $domain_delay}]
}
set mux_edge [get_timing_edges -from [sta_pin $smp_test_pin] -to [sta_pin [$smp_mux findITerm X]]]
set smp_target [expr {[arrival [$smp_mux findITerm X] clk_smp] - [get_property $mux_edge delay_max_rise]}]
pad_to [list $smp_test_pin] $smp_test_pin clk_core $smp_target

detailed_placement
estimate_parasitics -placement
report_clock_tree cts_balance

# ADC INPUTS
# With both corners in one session, OpenSTA gives clk_adc, which is generated on the
# adc_clk port, the fast corner's latency at the slow corner too. The ADC inputs then
# show a hold miss of about 1.3 ns that a session of one corner does not (+1.29 ns slow,
# +1.04 ns fast, run top-cts-1), and hold repair would fill the blocked channels above
# the partitions with buffers that the placer cannot legalize (DPL-0036). Their hold
# check is cut for this session's repair only; signoff times them one corner at a time.
set_false_path -hold -from [get_ports adc_data*]
