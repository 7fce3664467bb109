set result [open $::env(FLAT_RESULT) w]
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

proc record {key args} {
  global result
  puts $result [join [list $key {*}$args] \t]
  flush $result
}

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  record problem $text
  puts "FLAT PROBLEM $text"
}

proc ns {seconds} {
  return [format %.3f [expr {1e9 * $seconds}]]
}

# LIBERTY
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The partition is linked from its own netlist, so no Liberty view of it may be read.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes tfp_top

# PARTITION INSTANCES
set leaf_counts {}
foreach name $partitions {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    problem "instance $name not found in the top netlist"
    continue
  }
  if {[get_property $inst ref_name] ne "tfp_partition" || [$inst is_leaf]} {
    problem "$name is not linked to the tfp_partition module"
    continue
  }
  set count 0
  set children [$inst child_iterator]
  while {[$children has_next]} {
    if {[[$children next] is_leaf]} {
      incr count
    }
  }
  $children finish
  lappend leaf_counts $count
}
if {[llength [lsort -unique $leaf_counts]] > 1} {
  problem "the partition instances hold different numbers of cells: $leaf_counts"
}
record partition_cells [lindex $leaf_counts 0]

# CELL VIEWS
set unlinked {}
set leaf_total 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} continue
  incr leaf_total
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
record leaf_cells $leaf_total
if {[llength $unlinked] > 0} {
  problem "[llength $unlinked] cells have no Liberty view, first [lindex $unlinked 0]"
}

# PARASITICS
# Signoff writes a SPEF with the divider | when a name holds a slash. The reader then
# needs the same divider for the network's names while it reads that file.
proc read_parasitics {file args} {
  set divider /
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $in
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics $::env(FLAT_TOP_SPEF)
foreach name $partitions {
  read_parasitics $::env(FLAT_PARTITION_SPEF) -path $name
}

# ANNOTATION
# Drivers without loads (unused SRAM outputs, dummy clock loads, unread ports) get no
# parasitics from the extractor, so only loaded nets count.
proc loaded {pin} {
  set loads 0
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port] && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

set annotation $::env(FLAT_OUT)/$::env(FLAT_SESSION).annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set in [open $annotation]
set section ""
set found {}
set missing {}
while {[gets $in line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      problem "annotation report names $name, which is no pin"
    } elseif {$section eq "partial" || [loaded $pin] > 0} {
      lappend missing "$section $name"
    }
  } elseif {[string trim $line] ne "" && !([regexp {^  \S+$} $line] && $section eq "partial")} {
    problem "annotation report line not understood: $line"
  }
}
close $in
if {![dict exists $found unannotated] || ![dict exists $found partial]} {
  problem "annotation report has no driver counts"
}
record unannotated_loaded_nets [llength $missing]
foreach item [lrange $missing 0 19] {
  puts "FLAT UNANNOTATED $item"
}
if {[llength $missing] > 0} {
  problem "[llength $missing] loaded nets have no or partial parasitics, first [lindex $missing 0]"
}

# CONSTRAINTS
# The port budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
