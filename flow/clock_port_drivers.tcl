# write_timing_model counts the driver of a clock port into every arc (0.25 ns from
# the sg13g2_buf_4 on clk_core at the slow corner), and the chip's own clock driver
# comes on top of that. While the script runs, the SDC's drivers go to the data inputs
# only.
proc without_clock_port_drivers {script} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
      }
    }
    set data_ports [lmap port [get_ports [lindex $args end]] {
      if {[dict exists $clock_ports [get_full_name $port]]} continue
      set port
    }]
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
  }
  try {
    uplevel 1 $script
  } finally {
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
  }
}
