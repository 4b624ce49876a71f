# PHY output paths of one stage

source flow/common.tcl

set stage $::env(PHY_STAGE)
open_stage $stage
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints

# Take extracted wires after routing, estimates before, from the extraction rules as the tree stage does
if {$stage in {route taps}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.$corner.spef
  }
} else {
  if {$stage eq "cts"} {
    set_extraction_rules_file $platform/rcx_patterns.rules
  }
  estimate_parasitics -placement
}

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# List each output that CLKOUT launches with its worst hold and setup into the link
set outputs [get_pins {u_phy/DATAOUT[*] u_phy/RXVALID u_phy/RXVALIDH u_phy/RXACTIVE u_phy/RXERROR u_phy/TXREADY}]
set report [open $::env(PHY_PATHS_REPORT) w]
set line [format "%-20s %10s %10s %10s" pin "hold fast" "hold slow" "setup slow"]
puts $line
puts $report $line
foreach pin $outputs {
  set hold_fast [worst_slack [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1]]
  set hold_slow [worst_slack [find_timing_paths -through $pin -path_delay min -corner slow -group_path_count 1]]
  set setup_slow [worst_slack [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]]
  set line [format "%-20s %10s %10s %10s" [get_full_name $pin] $hold_fast $hold_slow $setup_slow]
  puts $line
  puts $report $line
}

# Give the worst of all outputs, then the worst paths in full
set line [format "phy paths: %s hold fast %s, hold slow %s, setup slow %s ns" $stage \
  [worst_slack [find_timing_paths -through $outputs -path_delay min -corner fast -group_path_count 1]] \
  [worst_slack [find_timing_paths -through $outputs -path_delay min -corner slow -group_path_count 1]] \
  [worst_slack [find_timing_paths -through $outputs -path_delay max -corner slow -group_path_count 1]]]
puts $line
puts $report $line
close $report
report_checks -through $outputs -path_delay min -corner fast -digits 3 >> $::env(PHY_PATHS_REPORT)
report_checks -through $outputs -path_delay max -corner slow -digits 3 >> $::env(PHY_PATHS_REPORT)
