# FLAT DESIGN
# Both netlists and each level's parasitics, read and checked as flat timing reads
# them, so that the partitions' first cells see the slew of the top's wires. The
# partitions' own timing views hold their pin checks at one slew, and the long ADC
# wires to P2 and P3 made the model up to 0.276 ns optimistic (run own-checks-8).
source $::env(FLOW_DIR)/clock_port_drivers.tcl
without_clock_port_drivers {
  source $::env(FLAT_SCRIPTS)/load.tcl
}
if {[llength $problems] > 0} {
  error "handoff model: [llength $problems] problems in the flat design, first: [lindex $problems 0]"
}
puts "handoff model: $leaf_total cells, [llength $missing] loaded nets without parasitics"

# CLOCKS INSIDE THE BLOCK
# A Liberty arc can only name a port of the block. clk_smp and clk_adc are made inside
# it (the divider and the mux behind it), so their checks would be dropped, and
# adc_clk would get arcs from itself. Both clocks are taken out. In functional mode the
# sample mux is then held on its test input, which the tree balances to the divider's
# output, so that clk_core reaches the clk_smp branches and adc_clk from the clk_core
# port. The ADC inputs are then checked against clk_core, and the comparison with flat
# timing (make handoff-compare) measures what the test input leaves out.
set mode $::env(MODE)
foreach name {clk_adc clk_smp} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} continue
  if {$name eq "clk_smp"} {
    set sample_mux [[lindex [get_property $clock sources] 0] instance]
  }
  delete_generated_clock $clock
}
if {$mode eq "func"} {
  if {![info exists sample_mux]} {
    error "handoff model: no clk_smp in $::env(FLAT_SDC)"
  }
  set select [get_pins -of_objects $sample_mux -filter "direction == input && lib_pin_name == S"]
  if {[llength $select] != 1} {
    error "handoff model: no select pin on [get_full_name $sample_mux]"
  }
  # The functional constraints hold test_mode at 0, which reaches this pin too, so
  # OpenSTA warns with STA-1521 here. The pin's own value of 1 is the one timed.
  set_case_analysis 1 $select
}

# MODEL
set handoff $::env(HANDOFF)
set name tfp_top_${mode}_$::env(CORNER)
set raw $handoff/work/$name.lib
write_timing_model -library_name $name -cell_name tfp_top $raw

# FORWARDED CLOCK
# On an output that the clock tree drives (adc_clk), write_timing_model writes both
# transitions under each clock edge, and the one that no edge makes is the other
# edge's arrival less this edge's time (-4.17 ns at the slow corner). A chip timer that
# takes clk_adc through these arcs then starts it 4.17 ns early for hold. Only the pairs
# of clock edge and transition that the tree makes are kept.
set made {}
sta::worst_slack_cmd max
foreach port [all_outputs] {
  set pin [sta::find_pin [get_full_name $port]]
  if {![sta::is_clock $pin]} continue
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ [\^v]max \S+ ([\^v]) \(clock prop\)} [$path tag] -> edge]} {
        dict set made [get_full_name $port] [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}] $rf 1
      }
    }
    $paths finish
  }
}
set in [open $raw]
set lines [split [read $in] \n]
close $in
set kept {}
set port ""
set timing_type ""
set dropping 0
set dropped 0
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> found]} {
    set port $found
  }
  if {[regexp {timing_type : (\S+);} $line -> found]} {
    set timing_type $found
  }
  if {!$dropping && [dict exists $made $port $timing_type]
      && [regexp {^\s+(cell|rise|fall)_?(rise|fall|transition)?\(} $line]} {
    regexp {(rise|fall)} $line -> rf
    if {![dict exists $made $port $timing_type $rf]} {
      set dropping 1
      set depth 0
    }
  }
  if {$dropping} {
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
      set dropping 0
      incr dropped
    }
    continue
  }
  lappend kept $line
}
if {![dict exists $made adc_clk] || $dropped == 0} {
  error "handoff model: adc_clk is not on the clock tree or has no opposite transition ([dict keys $made], $dropped)"
}
puts "handoff model: $dropped tables dropped on [dict keys $made]"
set out [open $handoff/$name.lib w]
puts -nonewline $out [join $kept \n]
close $out
