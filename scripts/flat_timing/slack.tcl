if {[catch {
  source [file join [file dirname [info script]] load.tcl]

  # WHOLE BLOCK
  # Setup counts every max check and hold every min check, so recovery and removal on
  # the asynchronous resets are included.
  foreach {check side} {setup max hold min} {
    record ${check}_worst_ns [ns [sta::worst_slack_cmd $side]]
    record ${check}_tns_ns [ns [sta::total_negative_slack_cmd $side]]
    record ${check}_violations [sta::endpoint_violation_count $side]
  }

  # PER LEVEL
  # An endpoint inside a partition counts for the partition, every other for the top.
  set worst {}
  set endpoints 0
  foreach pin [sta::endpoints] {
    incr endpoints
    set level top
    if {[regexp {^(u_partition_\d+)/} [get_full_name $pin] -> name]} {
      set level $name
    }
    foreach {check side} {setup max hold min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack]} continue
      if {![dict exists $worst $level $check] || $slack < [dict get $worst $level $check]} {
        dict set worst $level $check $slack
      }
    }
  }
  record endpoints $endpoints
  foreach level [concat top $partitions] {
    foreach check {setup hold} {
      if {[dict exists $worst $level $check]} {
        record ${check}_worst_${level}_ns [format %.3f [dict get $worst $level $check]]
      } else {
        problem "no timed $check endpoint in $level"
      }
    }
  }

  # PATHS
  set paths $::env(FLAT_OUT)/$::env(FLAT_SESSION)
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $paths.setup.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $paths.hold.txt

  record done 1
} message]} {
  puts "FLAT ERROR $message"
  puts $::errorInfo
  exit 1
}
