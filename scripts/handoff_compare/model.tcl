if {[catch {
  set result [open $::env(COMPARE_RESULT) w]
  source [file join [file dirname [info script]] measure.tcl]
  set mode $::env(COMPARE_MODE)

  # MODEL
  read_liberty $::env(COMPARE_LIBERTY)
  set cell [sta::find_liberty_cell $::env(COMPARE_CELL)]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no cell $::env(COMPARE_CELL) in $::env(COMPARE_LIBERTY)"
  }

  # WRAPPER
  # A top that holds the model as its one instance, with the ports of the block's own
  # netlist, so that a port the model lacks fails the link.
  set in [open $::env(COMPARE_NETLIST)]
  set inside 0
  set declarations {}
  set connections {}
  while {[gets $in line] >= 0} {
    if {[regexp "^module $::env(COMPARE_CELL) \\(" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $in
  if {[llength $connections] == 0} {
    error "no port declarations in module $::env(COMPARE_CELL) of $::env(COMPARE_NETLIST)"
  }
  set wrapper $::env(COMPARE_WRAPPER)
  set out [open $wrapper w]
  puts $out "module handoff_wrapper ([join [lmap item $connections { regsub {^\.(\S+)\(.*$} $item {\1} }] {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $::env(COMPARE_CELL) u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design -no_black_boxes handoff_wrapper
  record ports [llength $connections]

  # CLOCKS AND LOADS
  # The periods of the block's constraints, so that a falling edge falls at the same time.
  if {$mode eq "func"} {
    create_clock -name clk_core -period 8.333 [get_ports clk_core]
    create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
    create_clock -name clk_ro -period 10.0 [get_ports clk_ro]
  } else {
    create_clock -name clk_scan -period 40.0 [get_ports clk_core]
  }
  set_propagated_clock [all_clocks]
  set_load $output_load [all_outputs]

  foreach {group spec} $groups {
    set clock [lindex [dict get $group_clocks $mode $group] 0]
    set ports [group_ports [dict get $spec inputs]]
    if {[llength $ports] > 0} {
      set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $ports]
    }
  }

  measure_groups $mode {}
  record done 1
} message]} {
  puts "COMPARE ERROR $message"
  puts $::errorInfo
  exit 1
}
