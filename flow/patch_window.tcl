# Shift-mode clock window of the top's routed database, for the patch stage
# (flow/patch.tcl), in a session of its own on the shift constraints at the slow
# corner, on the database PATCH_STAGE and the extraction that the patch stage wrote.
# PATCH_WINDOW names the stage's list of the test clocks' domains: a line for each
# domain with its clock and mux, then its registers' clock pins, and the dividers,
# which are nodes of the tree and no sinks. Writes
# PATCH_WINDOW.out: the window of the top's other registers and of the partitions'
# registers, each domain's earliest and latest register, and the arrival ahead of each
# balance buffer of its test input's chain, all in ns from the clk_core port. A line
# "pair MUX" names the sample clock's mux, whose chain is listed too, with the top's
# arrival at each partition clock pin ("pin NAME TIME").
set ::clock_tree_built 1
set ::env(CORNER) slow
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/clocks.tcl
source $flow_dir/eco_repair.tcl
load_stage $::env(PATCH_STAGE) $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
read_spef -corner slow $build/patch_slow.spef
sta::worst_slack_cmd max
set clock clk_scan
set source [clock_source_arrival $clock]
proc shift_arrival {name} {
  global clock source
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "patch window: no pin $name"
  }
  set time [clock_pin_arrival $pin $clock]
  if {$time eq ""} {
    error "patch window: $clock does not reach $name"
  }
  return [expr {$time - $source}]
}

set stream [open $::env(PATCH_WINDOW)]
set domains {}
set in_domain [dict create]
set excluded [dict create]
foreach line [split [string trim [read $stream]] "\n"] {
  if {[regexp {^exclude (\S+)$} $line -> inst]} {
    dict set excluded $inst 1
  } elseif {[regexp {^pair (\S+)$} $line -> mux]} {
    dict set muxes pair $mux
  } elseif {[regexp {^domain (\S+) (\S+)$} $line -> name mux]} {
    lappend domains $name
    dict set muxes $name $mux
    dict set pins $name {}
  } else {
    dict lappend pins $name $line
    dict set in_domain $line 1
  }
}
close $stream

set out [open $::env(PATCH_WINDOW).out w]
set core {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || [dict exists $in_domain $name]} continue
  if {[dict exists $excluded [get_full_name [$pin instance]]]} continue
  set time [clock_pin_arrival $pin $clock]
  if {$time ne ""} {
    lappend core [expr {$time - $source}]
  }
}
if {[llength $core] == 0} {
  error "patch window: no top registers on $clock"
}
puts $out "top [llength $core] [lmin $core] [lmax $core]"
set early {}
set late {}
foreach pin [block_clock_pins $clock] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [block_latency [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] low high
  set time [shift_arrival [get_full_name $pin]]
  puts $out "pin [get_full_name $pin] $time"
  lappend early [expr {$time + $low}]
  lappend late [expr {$time + $high}]
}
if {[llength $early] == 0} {
  error "patch window: $clock reaches no partition pin"
}
puts $out "partitions [llength $early] [lmin $early] [lmax $late]"
foreach name [concat $domains [expr {[dict exists $muxes pair] ? "pair" : ""}]] {
  if {$name ne "pair"} {
    set times [lmap pin [dict get $pins $name] {shift_arrival $pin}]
    puts $out "domain $name [llength $times] [lmin $times] [lmax $times]"
  }
  set mux [[ord::get_db_block] findInst [dict get $muxes $name]]
  if {$mux eq "NULL"} {
    error "patch window: no mux [dict get $muxes $name]"
  }
  set iterm [$mux findITerm A1]
  puts $out "chain $name 0 [shift_arrival [sta_pin_name $iterm]]"
  set k 0
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match *_balance* [$inst getName]] || [llength [$net getITerms]] != 2} break
    set iterm [$inst findITerm A]
    incr k
    puts $out "chain $name $k [shift_arrival [sta_pin_name $iterm]] [$inst getName]"
  }
}
close $out
