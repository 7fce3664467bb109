# STANDARD CELLS
# The rails and the Metal5 straps both run east-west, so the rails join the TopMetal1
# straps directly. Each Metal5 strap is 1.2 um wide in the middle of a row, because one
# over a rail, or a wider one beside the via stacks, cuts that rail off from TopMetal1.
# TopMetal1 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 52.92 -offset 12.63 -spacing 10.14
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.0 -spacing 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMS
# The SRAM supply pins run north-south on Metal4 in many short ports, and VDDARRAY! is
# only 19 um tall on the 64x64, so the Metal5 straps over the macros are dense.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
