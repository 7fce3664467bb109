set design $::env(DESIGN)
set build $::env(BUILD)
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $build/reports

set_thread_count 4
source $flow_dir/$design/settings.tcl

# VIEWS
# Stages time the slow and fast corners together. A view of the partition is written
# in a session of its own corner.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
set suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get $suffixes $corner]
  set sram_suffix [dict get $sram_suffixes $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach macro $sram_masters {
    read_liberty -corner $corner $sram_views/lib/${macro}_$sram_suffix.lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

proc read_physical_views {} {
  global platform sram_views sram_masters hard_blocks
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $sram_masters {
    read_lef $sram_views/lef/$macro.lef
  }
  foreach block $hard_blocks {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
}

proc load_stage {name {sdc ""}} {
  global build platform
  read_db $build/$name.odb
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FUNC) : $sdc}]
  source $platform/setRC.tcl
  # Sign-off's extraction reads the routed nets at 1.76 times the platform's
  # capacitance at the median (run partition-rc-2), and repair on the platform's values
  # left long nets on weak drivers: -3.222 ns on the partition's configuration read
  # path (run partition-signoff-3). With 1.5 times on the routing layers and the wire
  # models, the same flow read -0.591 ns at sign-off (run partition-rc-3); 1.6 times
  # with a larger hold margin read worse at global route (run partition-rc-4).
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$::capacitance_scale * $capacitance}]
  }
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$::capacitance_scale * 1.73072E-04}]
  if {[info exists ::clock_wire_rc]} {
    set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
  } else {
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {$::capacitance_scale * 1.44812E-04}]
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# repair_timing can leave long strings of single-fanout rebuffer cells on a side path,
# which then becomes the worst path. Such strings are removed and the path repaired again.
proc rebuffer_strings {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sinks [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $sinks] == 1 && [string match rebuffer* [[[lindex $sinks 0] getInst] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# ELECTRICAL MARGINS
# Sign-off's extraction reads the long nets with 1.6 to 2 times the capacitance that the
# flow's estimates give (run partition-signoff-1), so repair_design keeps slew and
# capacitance 40% under their limits.
set electrical_margin 40
# The platform's capacitance is scaled by this in every stage after the floorplan
# (load_stage).
set ::capacitance_scale 1.5

source $flow_dir/report.tcl

# Hold repair puts its delay cell on the net of the path's driver, and for an input
# port that is the net from the port to its input buffer: 55 inputs of the
# partition, most of them ADC inputs, met a delay cell before their buffer (run
# own-checks-7). The top's long
# wire then drives the delay cell, whose delay the partition's view does not tie to
# the slow slew, and the block's model read ADC setup up to 0.498 ns optimistic.
# Where a level sets hold_behind_input_buffers, the input ports' nets are don't-touch
# while hold is repaired, so the delay cells go behind the buffers.
proc repair_hold_behind_ports {args} {
  set nets {}
  if {[info exists ::hold_behind_input_buffers] && $::hold_behind_input_buffers} {
    foreach port [all_inputs -no_clocks] {
      set net [get_nets -quiet [get_full_name $port]]
      if {[llength $net] > 0} {
        lappend nets {*}$net
      }
    }
    set_dont_touch $nets
    puts "hold repair: [llength $nets] input port nets held"
  }
  repair_timing -hold {*}$args
  if {[llength $nets] > 0} {
    unset_dont_touch $nets
  }
}
