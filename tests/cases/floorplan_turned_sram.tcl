# Deliberate test bug: the matrix SRAM is turned to R180, so its pins face away from
# the fit engine, and one ADC pin is moved to the east edge. check_floorplan must fail.
read_db $::env(IN)
set block [ord::get_db_block]

set sram [$block findInst u_matrix_sram.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {adc_data[0]}] getBPins] 0]
set die [$block getDieArea]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $height}] [expr {[$die yMin] + 100000}] [$die xMax] [expr {[$die yMin] + 100000 + $width}]

write_db $::env(OUT)
