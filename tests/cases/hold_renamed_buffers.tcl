set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/tfp_partition/eco.odb"}]
set target [expr {[info exists ::env(BAD_ODB)] ? $::env(BAD_ODB) : "build/hold-buffers-bad/tfp_partition.odb"}]
read_db $source
file mkdir [file dirname $target]

# RENAMED BUFFERS
# Every buffer and delay cell gets a name as the resizer gives its hold buffers, or with
# PREFIX=shift_hold as the top's patch stage names its delay cells, which takes the
# counted share far over the 10% limit.
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : "hold"}]
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
      ![string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} continue
  if {[string match hold* [$inst getName]] || [string match shift_hold* [$inst getName]]} continue
  $inst rename ${prefix}_renamed_$renamed
  incr renamed
}
puts "$renamed cells renamed in $target"

write_db $target
