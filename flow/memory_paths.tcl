# Memory read setup and input hold of one stage

source flow/common.tcl

set stage $::env(MEMORY_STAGE)
open_stage $stage
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints

# Take extracted wires after routing, estimates before
if {$stage in {route taps}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.$corner.spef
  }
} else {
  estimate_parasitics -placement
}

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# List every memory with its worst read setup and input hold
set report [open $build/reports/$stage.memory_paths.txt w]
set line [format "%-64s %12s %12s %12s" memory "read setup" "hold slow" "hold fast"]
puts $line
puts $report $line
set macros {}
foreach cell [get_cells -hierarchical *u_macro] {
  lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
  set outputs [get_pins -quiet $macro/*_DOUT*]
  set inputs {}
  foreach pin [get_pins $macro/*] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && ![string match *_CLK $name]} {
      lappend inputs $pin
    }
  }

  # Check only the inputs that a flop or port drives
  set read_setup "none"
  if {[llength $outputs] > 0} {
    set read_setup [worst_slack [find_timing_paths -through $outputs -path_delay max -corner slow \
      -group_path_count 1]]
  }
  set hold_slow [worst_slack [find_timing_paths -to $inputs -path_delay min -corner slow -group_path_count 1]]
  set hold_fast [worst_slack [find_timing_paths -to $inputs -path_delay min -corner fast -group_path_count 1]]
  set line [format "%-64s %12s %12s %12s" $macro $read_setup $hold_slow $hold_fast]
  puts $line
  puts $report $line
}
close $report
