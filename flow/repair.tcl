source $::env(FLOW_DIR)/setup.tcl
load_stage place
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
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

repair_timing -setup -repair_tns 100 -max_utilization 80
set strings [rebuffer_strings]
puts "rebuffer strings: [llength $strings] cells"
if {[llength $strings] > 0} {
  remove_buffers {*}$strings
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_utilization 80 -skip_buffering
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/repair.odb
write_verilog $build/repair.v
report_stage repair
