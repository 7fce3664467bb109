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

proc load_stage {name} {
  global build platform
  read_db $build/$name.odb
  read_sdc $::env(SDC_FUNC)
  source $platform/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# ELECTRICAL MARGINS
# Sign-off's extraction reads the long nets with 1.6 to 2 times the capacitance that the
# flow's estimates give (run partition-signoff-1), so repair_design keeps slew and
# capacitance 40% under their limits.
set electrical_margin 40

source $flow_dir/report.tcl
