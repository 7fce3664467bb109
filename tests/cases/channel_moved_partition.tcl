# Deliberate test bug: u_partition_1 is moved 20 um east, which widens the channel
# between P0 and P1 to 39.2 um. scripts/channel_width must fail on the copy written here.
read_db $::env(IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set partition [$block findInst u_partition_1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + round(20.0 * $units)}] $y
$partition setPlacementStatus FIRM

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
