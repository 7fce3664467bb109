# Copies a functional timing model with two faults for the hand-off comparison:
# sync_in's setup 0.3 ns smaller, so that the model passes a late input, and no
# clock-to-output arc on ro_valid.
lassign $argv source target_dir
file mkdir $target_dir
set in [open $source]
set lines [split [read $in] \n]
close $in

set out {}
set pin ""
set timing {}
set in_timing 0
set depth 0
set shifted 0
set dropped 0
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
    set pin $name
  }
  if {$pin eq "ro_valid" && [regexp {^      timing\(\) \{} $line]} {
    set in_timing 1
    set depth 0
  }
  if {$in_timing} {
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
      set in_timing 0
      incr dropped
    }
    continue
  }
  if {$pin eq "sync_in" && [regexp {timing_type : setup_rising;} $line]} {
    set timing setup
  } elseif {[regexp {timing_type : } $line]} {
    set timing {}
  }
  if {$pin eq "sync_in" && $timing eq "setup" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value - 0.3}]]$tail"
    incr shifted
  }
  lappend out $line
}
if {$shifted != 2 || $dropped != 1} {
  puts "expected two setup values on sync_in and one arc on ro_valid, found $shifted and $dropped"
  exit 1
}
set file [open [file join $target_dir [file tail $source]] w]
puts -nonewline $file [join $out \n]
close $file
puts [file join $target_dir [file tail $source]]
