yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $build/reports

# LIBRARIES
read_liberty -lib $stdcell_lib
foreach lib [split $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# The partition is a hardened block at the top, so only its ports are kept. The
# frontend names a copy of it for each instance, and every copy is mapped back to the
# one block name.
foreach module [split $::env(HARD_BLOCKS)] {
  set copies [split [string trim [tee -q -s result.string select -list-mod "$module\$*"]]]
  if {[llength $copies] == 0} {
    error "hardened block $module is not instantiated"
  }
  foreach copy $copies {
    blackbox $copy
  }
  yosys copy [lindex $copies 0] $module
  foreach copy $copies {
    chtype -map $copy $module
  }
}
hierarchy -top $design
opt_clean -purge

# GENERIC SYNTHESIS
synth -flatten -top $design -run :fine
# The generic ABC pass is skipped, because it turns the fast adders into ripple
# chains of about 0.2 ns a bit, and the liberty ABC below maps for the clock.
synth -top $design -noabc -run fine:check
chformal -remove
delete t:\$print
renames -wire
opt -purge

# MAPPING
techmap -map $platform/cells_latch.v

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# Delay target in ps. The script maps for delay with area recovery, which met timing
# better here than ABC's default script.
# The script names the delay target as {D}, which is filled in here.
set script [open $::env(FLOW_DIR)/abc.script]
set commands [string map [list "{D}" $::env(CLOCK_PS)] [read $script]]
close $script
set script [open $build/abc.script w]
puts -nonewline $script $commands
close $script
abc -script $build/abc.script -liberty $stdcell_lib {*}$dont_use \
  -constr $build/abc.constr -D $::env(CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $build/reports/synth_check.txt check
set stat_libs [list -liberty $stdcell_lib]
foreach lib [split $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $build/synth.v
