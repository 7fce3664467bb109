if {[catch {
  set here [file dirname [info script]]
  set mode $::env(COMPARE_MODE)

  # CONSTRAINTS AS THE MODEL WAS WRITTEN
  # The clock ports get no driver, as in flow/handoff_model.tcl. The port budgets are
  # left out, since each group is timed from an arrival of 0 below.
  source [file join $here .. .. flow clock_port_drivers.tcl]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::sdc_$command
    proc ::$command {args} {}
  }
  without_clock_port_drivers {
    source [file join $::env(FLAT_SCRIPTS) load.tcl]
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  source [file join $here measure.tcl]

  # write_timing_model moves the derates aside.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # CLOCKS
  # clk_adc is defined on adc_clk itself, so the clock that reaches the port is only seen
  # once it is gone. clk_smp counts as clk_core, from whose port the model times it.
  set clock_map {}
  if {[get_clocks -quiet clk_adc] ne ""} {
    delete_generated_clock [get_clocks clk_adc]
  }
  set launch {}
  if {$mode eq "func"} {
    set clock_map {clk_smp clk_core}
  }

  # ARRIVALS OF 0
  # The timer launches each input on the edge before the capture edge. Launched on
  # clk_core, an ADC sample would start 8.333 ns after the clk_smp edge, so the ADC
  # inputs launch on a virtual clock with clk_smp's edges instead.
  if {$mode eq "func"} {
    sta::worst_slack_cmd max
    set sample [sta::find_clock clk_smp]
    set edges [lmap edge {rise fall} { format %.4f [sta::time_sta_ui [$sample time $edge]] }]
    create_clock -name adc_launch -period [format %.4f [sta::time_sta_ui [$sample period]]] -waveform $edges
    dict set launch adc adc_launch
  }
  foreach {group spec} $groups {
    set clock [lindex [dict get $group_clocks $mode $group] 0]
    if {[dict exists $launch $group]} {
      set clock [dict get $launch $group]
    }
    set ports [group_ports [dict get $spec inputs]]
    if {[llength $ports] > 0} {
      set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $ports]
    }
  }

  measure_groups $mode $clock_map
  record done 1
} message]} {
  puts "COMPARE ERROR $message"
  puts $::errorInfo
  exit 1
}
