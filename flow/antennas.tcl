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
# signal nets that it names. Lines of other forms are printed, not read.
proc routed_violation_nets {report} {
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

# Where a capped reroute leaves violations, the wires of every signal net that the
# report names are taken out and those nets are routed again from their guides, up
# to the given number of passes. In run rebuild-1 the reroute after the top's first
# antenna round went from 104 to 85 violations in ordinary iterations, and then
# spent over an hour an iteration on 80-odd shorts with one worker. Returns the
# violations left; the last report is the one that the routing wrote last.
proc mend_routed_violations {report iterations passes} {
  lassign [routed_violation_nets $report] violations nets
  set pass 0
  while {$violations > 0 && $pass < $passes} {
    incr pass
    if {[dict size $nets] == 0} {
      puts "mend: $violations violations name no signal net; nothing to route again"
      break
    }
    puts "mend pass $pass: $violations violations, [dict size $nets] signal nets routed again"
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set report [file rootname $report]_m$pass.rpt
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    lassign [routed_violation_nets $report] violations nets
  }
  puts "mend: $violations violations left after $pass passes"
  return $violations
}
