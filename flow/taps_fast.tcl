# Hold, core skew and memory leads of the trimmed taps at the fast corner

source flow/common.tcl
source flow/report.tcl
source checks/clock_leads.tcl

read_db $build/taps.odb
define_corners fast
foreach lib [concat [list $stdcell_fast $io_fast] $::env(FLOW_FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_constraints
read_spef $build/taps.fast.spef
report_worst_slack -min -digits 3

# Measure the leads and the core skew over every sink
foreach {pin flops} [memory_lead_pins] {
  if {[llength $flops] > 0} {
    puts [format "taps: fast %s %.3f ns ahead of its flops" [get_full_name $pin] [memory_lead $pin $flops]]
  }
}
set arrivals {}
foreach row [clock_sinks core [get_pins u_pad_core_clk/p2c]] {
  lappend arrivals [lindex $row 1]
}
set arrivals [lsort -real $arrivals]
set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
puts [format "taps: fast core skew %.3f ns over every sink" $skew]

# Add the fast corner's hold to the stage's figures
set summary [open $build/reports/taps.summary.txt a]
foreach line [list [hold_line fast] [format "core skew fast %.3f" $skew]] {
  puts "taps: $line"
  puts $summary "taps: $line"
}
close $summary
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $build/reports/taps.timing.rpt
