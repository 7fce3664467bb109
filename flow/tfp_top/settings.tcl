set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {tfp_partition}

# FLOORPLAN
# The die is the L's bounding box. The notch is left without rows and is blocked on
# every layer, since the analog front end stands there.
set channel_x 29.76                     ;# between P0 and P1, 62 sites
set channel_y 26.46                     ;# along the notch and between P2 and P3, 7 rows
# The spine is wider than the plan's 140 um: at 140 um its north part, where the
# core-side nets of P1 and P2 join the south-edge I/O, overflowed (run top-route-1).
set spine 192.0                         ;# 400 sites
set core_margin {3.78 4.8}              ;# y, x
set notch_share 0.40                    ;# of the die's width, from its west edge
set halo 15.0
set fifo_channel 40.0
set corner_keepout 40.0                  ;# um, no cells at P1's north-east corner

set lef [open $::env(BLOCK_VIEWS)/tfp_partition.lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> partition_width partition_height
close $lef
set core_width [expr {3 * $partition_width + $channel_x + $spine}]
set core_height [expr {2 * $partition_height + $channel_y}]
# The notch's east edge lands on the site grid, and the top region takes what is left
# between it and P3.
set site_width 0.48
set die_width [expr {$core_width + 2 * [lindex $core_margin 1]}]
set notch_width [expr {$site_width * round(($notch_share * $die_width - [lindex $core_margin 1]) / $site_width)}]
set top_region [expr {2 * $partition_width + $channel_x + $spine - $notch_width}]
set notch_height [expr {$partition_height}]

# Utilization counts the notch and the plain channels as blocked.
set blocked_area [expr {$notch_width * ($notch_height + $channel_y) + $channel_x * $partition_height \
  + $channel_y * $partition_width}]

# PLACEMENT
# The entry rows in the strip above P0 and P1 are blocked through global placement and
# opened before legalization, for the buffers that must stand there.
proc open_level_rows {} {
  set block [ord::get_db_block]
  set opened 0
  foreach row [$block getRows] {
    if {![string match ENTRY_ROW_* [$row getName]]} continue
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]
          && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        odb::dbBlockage_destroy $blockage
        incr opened
      }
    }
  }
  puts "entry rows: $opened blockages removed"
}
set place_density 0.55
set port_buffers 1
set place_routability 0

# SCAN
set scan_chains 8
set scan_domains {clk_smp clk_apb clk_ro clk_core}
set scan_inputs {}
set scan_outputs {}
set scan_blocks {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set scan_inputs $chain "scan_in\[$chain\]"
  dict set scan_outputs $chain "scan_out\[$chain\]"
  dict set scan_blocks $chain [list u_partition_[expr {$chain / 2}] "scan_in\[[expr {$chain % 2}]\]" "scan_out\[[expr {$chain % 2}]\]"]
}

# ROUTING
# The channels carry every net between the partitions and the top: 94 core-side nets of
# P0 up the channel beside it and along the notch, the 96 ADC nets of P2 and P3 between
# them, and P1's and P2's core-side nets with the south-edge I/O up the spine. With the
# partition's adjustments a 19.2 um channel has 48 upright tracks, and global routing
# overflowed in every channel and then over the partitions (run top-route-1), so the
# top keeps less in reserve.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.05 Metal5 0.05}
set route_setup_margin 0.05
set route_setup_buffering 0                 ;# setup repair at global route may buffer
set route_threads 8
set eco_setup_margin 0.1                ;# ns, setup repair in the ECO rounds on sign-off's extraction
# Detailed routing at the spine's north end needed more than ten iterations (run
# top-dr-1: 144 violations after 10, 4 after 20).
set droute_end_iter 30
# Antenna repair after detailed routing (flow/final.tcl).
set final_antenna_rounds 2

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, at the leaves and at the root.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set branch_buffer sg13g2_buf_16
set branch_buffer_distance 700          ;# um, between repeaters on trunks and branches
set branch_grid 20                      ;# um, cells of the branch routing grid
set balance_buffer sg13g2_buf_4
set balance_step 0.1                    ;# ns, one balance buffer at the slow corner
set balance_buffer_limit 40
# Leaves more than the window ahead of the latest register get a buffer (leaf trim).
set trim_window 0.35                    ;# ns at the slow corner, for 0.6 ns flat
set trim_buffer sg13g2_buf_2
set trim_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set trim_slew 0.12                      ;# ns at the slow corner on placement estimates
set balance_trim_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
# The top's long clock branches run on the upper layers. Sign-off's extraction read a
# 700 um repeater span at 0.17 to 0.19 ns where the flow's clock wire estimated 0.36
# (run top-signoff-6), and the balance built on it left the partitions' pins 0.22 ns
# apart. Metal4's resistance and capacitance per um come within 15% of the extraction.
set clock_wire_rc {0.000631 0.000166}   ;# kohm/um, pF/um
set shift_test_lag 0.15                 ;# ns at slow, APB and readout test clocks after clk_core
set sram_clock_lead 0.2                 ;# ns, SRAM clocks ahead of their domain's registers
set sram_branch_attempts 4             ;# tries of an SRAM clock branch that arrives after its target
set setup_margin 0.1                    ;# ns, for the hold buffers that follow
set hold_margin 0.04
