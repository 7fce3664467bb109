# Antenna repair on routed wires, for the final stage (flow/final.tcl), the ECO
# stage (flow/eco.tcl) and the patch stage (flow/patch.tcl). Diodes go beside the
# gates of each net that breaks the ratio on its routed wires, and detailed routing
# joins them. The fill cells make way for the diodes and come back. Each round reruns
# detailed routing on the changed nets. Reports go under the stage's name, the
# antenna reports also under the tag. Returns the number of nets still over the ratio.
#
# With mend passes (the last argument), each round's routing ends with
# mend_routed_violations, and each round writes its routing report under its own
# name. Without them the procedure does what it did before they were added.
proc repair_routed_antennas {stage tag rounds iterations {mend_passes 0}} {
  global build
  set round 0
  while {[set broken [check_antennas -report_file $build/reports/$stage.antennas_${tag}_$round.txt]] > 0
         && $round < $rounds} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    if {$mend_passes == 0} {
      detailed_route -output_drc $build/reports/$stage.route_drc.rpt -droute_end_iter $iterations -verbose 1
    } else {
      set report $build/reports/$stage.route_drc_${tag}_$round.rpt
      detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
      mend_routed_violations $report $iterations $mend_passes
    }
  }
  return $broken
}

# The violations counted in a routing report of detailed_route (-output_drc), and the
# signal nets that it names. Fails on a report that is missing; lines of other forms
# are printed, not read.
proc routed_violation_nets {report} {
  if {![file exists $report]} {
    error "antennas: no routing report $report"
  }
  set block [ord::get_db_block]
  set in [open $report]
  set nets [dict create]
  set violations 0
  while {[gets $in line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net eq "NULL"} {
            puts "mend: routing report $report names net $name, which the block does not hold"
          } elseif {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    } elseif {![regexp {^\s*bbox} $line] && [string trim $line] ne ""} {
      puts "mend: routing report $report: line not read: $line"
    }
  }
  close $in
  return [list $violations $nets]
}

# Where a capped reroute leaves violations, detailed routing runs again, up to the
# given number of passes. Each call starts again from its first iteration, whose work
# stays near the violations. In run rebuild-2 the top's first antenna round's capped
# reroute left 39 shorts, its last iteration one, and further calls with every wire
# kept left that one, on Metal2 at P1's north-east corner. So a pass that follows one
# without progress first takes the wires off the nets that the report names, where
# they are few (at most 10). Taking the wires off all 61 named nets at once, the same
# round went from 85 violations to 160. Returns the violations left.
proc mend_routed_violations {report iterations passes} {
  lassign [routed_violation_nets $report] violations nets
  set pass 0
  set before -1
  while {$violations > 0 && $pass < $passes} {
    incr pass
    if {$violations >= $before && $before >= 0 && [dict size $nets] <= 10} {
      dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      puts "mend pass $pass: $violations violations, wires taken off [dict size $nets] nets: [dict keys $nets]"
    } else {
      puts "mend pass $pass: $violations violations, wires kept"
    }
    set before $violations
    set report [file rootname $report]_m$pass.rpt
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    lassign [routed_violation_nets $report] violations nets
  }
  puts "mend: $violations violations left after $pass passes"
  return $violations
}
