# TOP REGION AND SPINE
# TopMetal2 straps stay 4 um wide, below the 5 um at which the kit's wide-line spacing
# of 5 um applies to lines that run side by side.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.0 -spacing 12.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 12.0 -spacing 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions bring their own TopMetal1 straps as supply pins, which the TopMetal2
# straps above join.
define_pdn_grid -name partition -macro -cells tfp_partition -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# EVENT FIFO
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
