source $::env(FLOW_DIR)/setup.tcl
load_stage place
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

# PORT BUFFERS
# Sign-off wants a buffer at each port that switches. buffer_ports passes over an
# input under case analysis, so scan_en and test_mode are freed while it runs; clock
# ports already drive their trees. Buffered in the ECO stage instead, on the routed
# partition, the ports' fanout buffers went in with no wire load and missed setup by
# 1.9 ns once routed (trial of run partition-eco-4). The top's ADC buffers land on the
# entry rows under the notch's south edge and beside its east edge.
# buffer_ports moves each input's antenna diode behind the new buffer, where it no
# longer guards the wire into the pin, so the diode returns to the port's net. An
# unread input (test_mode at the partition) then leaves its buffer with no load, and
# sign-off took such a buffer for a switching input with no input delay (run
# partition-signoff-6), so it goes too.
if {$port_buffers} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  set held [get_ports -quiet {scan_en test_mode}]
  foreach port $held {
    catch {unset_case_analysis $port}
  }
  buffer_ports -inputs -outputs -max_utilization 80
  read_sdc $::env(SDC_FUNC)
  # A forwarded clock (adc_clk at the top) gets its driver in the tree stage, which
  # skips a net that already holds a buffer (CTS-0105), so its port buffer goes.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    set out_net [[$inst findITerm X] getNet]
    set in_net [[$inst findITerm A] getNet]
    set port_terms [lmap term [$out_net getBTerms] {
      if {[$term getName] ni $clock_ports} continue
      set term
    }]
    if {[llength $port_terms] > 0} {
      foreach term $port_terms {
        $term disconnect
        $term connect $in_net
      }
      puts "port buffer [$inst getName] on clock port [[lindex $port_terms 0] getName] is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      continue
    }
    set loads [lmap iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set iterm
    }]
    if {[llength $loads] == 0 || [llength [$out_net getBTerms]] > 0} continue
    set logic 0
    foreach iterm $loads {
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $in_net
      } else {
        set logic 1
      }
    }
    if {$logic} continue
    puts "port buffer [$inst getName] drives no logic and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  estimate_parasitics -placement
}

# ELECTRICAL REPAIR
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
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
