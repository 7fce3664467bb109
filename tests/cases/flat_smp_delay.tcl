lassign $argv netlist parasitics out stages
set partition u_partition_2
if {$stages eq ""} {
  set stages 4
}
set cell sg13g2_dlygate4sd3_1
file mkdir $out/parasitics

# NETLIST
# A chain of delay cells is put between the top's clk_smp net and one partition's clk_smp
# pin, so that this partition's sample clock trails the other three, by about 2 ns with
# the four stages that the functional case takes.
set in [open $netlist]
set text [read $in]
close $in
set pattern "(\n tfp_partition $partition \\(\[^;\]*?\\.clk_smp\\()(\[^)\]+)\\)"
if {![regexp $pattern $text -> head original]} {
  puts stderr "no clk_smp connection of $partition in $netlist"
  exit 1
}
set original [string trim $original]
regsub $pattern $text "\\1flat_smp_delay_net_$stages)" text
set chain ""
for {set stage 0} {$stage < $stages} {incr stage} {
  set input [expr {$stage == 0 ? $original : "flat_smp_delay_net_$stage"}]
  append chain " wire flat_smp_delay_net_[expr {$stage + 1}];\n"
  append chain " $cell flat_smp_delay_$stage (.A($input ), .X(flat_smp_delay_net_[expr {$stage + 1}]));\n"
}
set end [string last "\nendmodule" $text]
set text "[string range $text 0 $end]$chain[string range $text [expr {$end + 1}] end]"
set file [open $out/tfp_top.v w]
puts -nonewline $file $text
close $file

# PARASITICS
# The original net now ends on the first delay cell instead of the partition pin, and
# each new net gets a short lumped wire.
foreach spef [glob -nocomplain $parasitics/*.spef] {
  set in [open $spef]
  set text [read $in]
  close $in
  set names [list $partition]
  if {[regexp "\n\\*(\\d+) $partition\n" $text -> index]} {
    lappend names "*$index"
  }
  set found 0
  foreach name $names {
    set pin "$name:clk_smp"
    set at [string first "\n*I $pin I" $text]
    if {$at < 0} continue
    set start [string last "\n*D_NET " $text $at]
    set stop [string first "\n*END" $text $at]
    set block [string range $text $start $stop]
    set block [regsub "\\*I [regsub -all {[*]} $pin {\\*}] I \\*D \\S+" $block "*I flat_smp_delay_0:A I *D $cell"]
    set block [string map [list " $pin " " flat_smp_delay_0:A " " $pin\n" " flat_smp_delay_0:A\n"] $block]
    set text "[string range $text 0 [expr {$start - 1}]]$block[string range $text [expr {$stop + 1}] end]"
    set found 1
    break
  }
  if {!$found} {
    puts stderr "no net to $partition/clk_smp in $spef"
    exit 1
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net flat_smp_delay_net_$stage
    set load [expr {$stage == $stages ? "$partition:clk_smp I *D tfp_partition" : "flat_smp_delay_$stage:A I *D $cell"}]
    append text "\n*D_NET $net 0.002\n*CONN\n*I flat_smp_delay_[expr {$stage - 1}]:X O *D $cell\n*I $load\n"
    append text "*CAP\n1 $net:1 0.002\n*RES\n"
    append text "1 flat_smp_delay_[expr {$stage - 1}]:X $net:1 0.001\n2 $net:1 [lindex $load 0] 0.001\n*END\n"
  }
  set file [open $out/parasitics/[file tail $spef] w]
  puts -nonewline $file $text
  close $file
}
puts "$out/tfp_top.v"
