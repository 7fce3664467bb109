# Extraction for the ECO stage's hold repair (flow/eco_hold.tcl), in a session of its
# own: extraction rewrites the database's wires in an order that detailed routing
# then refuses (DRT-1010, non-orthogonal wires), so the routed database that the ECO
# goes on with is never extracted.
#
# As sign-off extracts: the kit's rules and cut resistances, and the capacitance
# times 1.12 at the slow corner and 0.88 at the fast one, as the partition's views are
# made (flow/views.tcl). Writes ECO_SPEF_slow.spef, _typ and _fast.
read_db $::env(ECO_ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(ECO_SPEF).nominal.spef
write_spef $nominal
set in [open $nominal]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set scaled_text $text
  if {[regsub -line {^\*C_UNIT 1 PF$} $scaled_text "*C_UNIT $scale PF" scaled_text] != 1} {
    error "eco: no *C_UNIT 1 PF line in $nominal"
  }
  set out [open $::env(ECO_SPEF)_$corner.spef w]
  puts -nonewline $out $scaled_text
  close $out
}
