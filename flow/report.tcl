# Timing and size reports of a stage

# Sum the setup of one path group at a corner, its worst and the count of failing endpoints
proc group_slacks {group corner} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_group [list $group] -corner $corner -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
  }
  set first [find_timing_paths -path_group [list $group] -corner $corner -path_delay max -group_path_count 1]
  if {[llength $first] > 0} {
    set worst [get_property [lindex $first 0] slack]
  }
  return [list $worst $total [llength $paths]]
}

# Give a corner's setup for every path group, the group's name as one word
# Besides one group for each clock, the timer keeps recovery checks in the asynchronous group and paths under
# set_max_delay in the path delay group, and a clock's own group holds neither.
proc setup_lines {corner} {
  set lines {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    lassign [group_slacks $group $corner] worst total count
    lappend lines "setup $corner [string map {" " _} $group] wns [format_ns $worst] tns [format_ns $total] failing $count"
  }
  return $lines
}

# Find the worst hold over every path group, removal and gating checks included
# The timer returns one path for each group, asynchronous first, so the first path is not the worst.
proc worst_hold {corner} {
  set worst [list "" "" ""]
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -corner $corner -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      set worst [list $slack $group $endpoint]
    }
  }
  return $worst
}

# Give a corner's hold with its group and endpoint, the group's name as one word
proc hold_line {corner} {
  lassign [worst_hold $corner] slack group endpoint
  if {$slack eq ""} {
    return "hold $corner wns none"
  }
  return "hold $corner wns [format_ns $slack] group [string map {" " _} $group] endpoint $endpoint"
}

proc format_ns {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format %.3f $value]
}

# Count the markers of a router report
proc count_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set count 0
  set report [open $path]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# Write the stage's timing and size figures
proc report_stage {name {extra {}}} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  file mkdir $build/reports
  set summary [open $build/reports/$name.summary.txt w]

  # Report setup for every path group at the slow corner
  foreach line [setup_lines slow] {
    puts "$name: $line"
    puts $summary "$name: $line"
  }

  # Report hold at both corners
  foreach corner {slow fast} {
    set line "$name: [hold_line $corner]"
    puts $line
    puts $summary $line
  }

  # Count cells and their area
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  set line "$name: cells $cells area [format %.0f $area]"
  puts $line
  puts $summary $line
  foreach line $extra {
    puts "$name: $line"
    puts $summary "$name: $line"
  }
  close $summary

  # Write the worst paths of each clock, memory reads and channel selects
  set report $build/reports/$name.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
  set dout [get_pins -quiet *u_macro/*_DOUT*]
  if {[llength $dout] > 0} {
    puts "$name: memory read paths"
    report_checks -path_delay max -corner slow -through $dout -group_path_count 12 -endpoint_path_count 1 \
      -format end -digits 3 >> $report
    report_checks -path_delay max -corner slow -through $dout -digits 3 >> $report
  }
  set select [get_cells -quiet *.u_channels.*]
  if {[llength $select] > 0} {
    puts "$name: channel select paths"
    report_checks -path_delay max -corner slow -to $select -group_path_count 12 -endpoint_path_count 1 \
      -format end -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
}
