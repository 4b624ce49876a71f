# Network lane skew report at one corner

set corner $::env(CHECK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report_file $::env(LANE_REPORT)
source [file join [file dirname [file normalize [info script]]] lanes.tcl]

# Read the layout at this corner alone
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_PLATFORM)/lef/bondpad_70x70.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
if {$corner eq "slow"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set macro_libs $::env(FLOW_SLOW_MACRO_LIBS)
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  set macro_libs $::env(FLOW_FAST_MACRO_LIBS)
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Refuse to judge lanes without extracted wires
if {![file exists $::env(CHECK_SPEF)]} {
  puts "lane skew: $corner corner, no parasitics at $::env(CHECK_SPEF): FAIL"
  exit 1
}
read_spef $::env(CHECK_SPEF)
report_worst_slack -max

# Write one table a side with its spread and verdict
set handle [open $report_file w]
proc say {text} {
  global handle
  puts $text
  puts $handle $text
}
say "Network lane skew at the $corner corner"
say "Layout $::env(CHECK_DEF)"
say "Parasitics $::env(CHECK_SPEF)"
say "Latest rising arrivals in ns, with $::env(FLOW_SDC)"
set failures 0
foreach side {receive transmit} {
  set rows [lane_rows $side]
  if {$side eq "receive"} {
    set columns {"port to capture flop" "clock at the flop"}
  } else {
    set columns {"clock port to pad" "forwarded clock at pad"}
  }
  say ""
  say [format "%-9s %-12s %22s %22s %18s" side lane {*}$columns "data less clock"]
  foreach row $rows {
    lassign $row lane data clock
    if {$data eq ""} {
      say [format "%-9s %-12s %22s" $side $lane "no capture flop"]
      incr failures
    } else {
      say [format "%-9s %-12s %22.3f %22.3f %18.3f" $side $lane $data $clock [expr {$data - $clock}]]
    }
  }
  set spread [lane_spread $rows]
  if {$spread eq ""} {
    say "$side spread: no lane measured, FAIL"
    incr failures
    continue
  }
  set verdict [expr {$spread <= $lane_limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  say [format "%s spread %.3f ns over %d lanes, limit %.1f ns: %s" $side $spread [llength $rows] $lane_limit $verdict]
}
say ""
say "lane skew: $corner corner, $failures failed"
close $handle
exit [expr {$failures > 0}]
