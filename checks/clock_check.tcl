# Clock insertion from the pad, skew over every sink, and network lane skew at one corner

set corner $::env(CHECK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

# Targets of the specification (ns)
set insertion_limit 3.5
set skew_limit [dict create core 0.6 net_rx 0.5 net_tx 0.5]

proc check {ok text} {
  global failures
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Read the layout at this corner alone, so generated clocks take its own latency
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
source $::env(FLOW_PLATFORM)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "clock check: $corner corner, parasitics from $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock check: $corner corner, parasitics estimated from placement"
  if {[info exists ::env(CHECK_SPEF)]} {
    check 0 "extracted parasitics $::env(CHECK_SPEF) found"
  }
}

source [file join [file dirname [file normalize [info script]]] clock_leads.tcl]

# Read the pending list, where a known miss of the core skew or of a memory tap stands with its reason
# A miss passes only while the list names it.
set taps_listed 0
set skew_listed 0
set pending [file join [file dirname [file normalize [info script]]] .. signoff pending]
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] \n] {
    switch -- [lindex [split [string trim $line]] 0] {
      memory_clock_taps {set taps_listed 1}
      core_clock_skew {set skew_listed 1}
    }
  }
  close $handle
}


# Time the design once before pins are asked for their arrivals
report_worst_slack -max

# Measure insertion and skew over every clock pin of registers and memories
# Count insertion from the core side of each clock's input pad, so the board's driver and the pad are left out
set source_pads [dict create core u_pad_core_clk net_rx u_pad_net_rx_clk net_tx u_pad_net_ref_clk]
foreach clock_name {core net_rx net_tx} {
  set arrivals {}
  set sink_names {}
  set register_arrivals {}
  foreach row [clock_sinks $clock_name [get_pins [dict get $source_pads $clock_name]/p2c]] {
    lassign $row name arrival memory
    lappend arrivals $arrival
    lappend sink_names $name
    if {!$memory} {
      lappend register_arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    check 0 "$clock_name reaches no register"
    continue
  }
  set order [lsort -real -indices $arrivals]
  set low [lindex $arrivals [lindex $order 0]]
  set high [lindex $arrivals [lindex $order end]]
  puts "  $clock_name: earliest [lindex $sink_names [lindex $order 0]], latest [lindex $sink_names [lindex $order end]]"
  puts [format "  %s: %d sinks, insertion %.3f to %.3f ns" $clock_name [llength $arrivals] $low $high]
  if {[llength $register_arrivals] > 0} {
    set registers [lsort -real $register_arrivals]
    puts [format "  %s: registers alone %.3f to %.3f ns" $clock_name [lindex $registers 0] [lindex $registers end]]
  }
  if {$clock_name eq "core"} {
    check [expr {$high <= $insertion_limit}] [format "core insertion %.3f ns, limit %.1f" $high $insertion_limit]
  }
  set limit [dict get $skew_limit $clock_name]
  set text [format "%s skew %.3f ns over every sink, limit %.1f" $clock_name [expr {$high - $low}] $limit]
  if {$clock_name eq "core" && $high - $low > $limit && $skew_listed} {
    puts "  miss  $text: listed in signoff/pending as core_clock_skew"
  } else {
    check [expr {$high - $low <= $limit}] $text
  }
}

# Hold each core memory clock pin 0.3 to 0.4 ns ahead of the flops at its data pins at the slow corner
foreach {pin flops} [memory_lead_pins] {
  set name [get_full_name $pin]
  if {[llength $flops] == 0} {
    check 0 "$name has no flops at its data or address pins"
    continue
  }
  set early [memory_lead $pin $flops]
  set text [format "%s %.3f ns ahead of its %d flops" $name $early [llength $flops]]
  if {$corner eq "slow" && !($early >= 0.3 && $early <= 0.4) && $taps_listed} {
    puts "  miss  $text, limit 0.3 to 0.4: listed in signoff/pending as memory_clock_taps"
  } elseif {$corner eq "slow"} {
    check [expr {$early >= 0.3 && $early <= 0.4}] "$text, limit 0.3 to 0.4"
  } else {
    puts "  info  $text"
  }
}

# Take each lane's data delay less its clock insertion
source [file join [file dirname [file normalize [info script]]] lanes.tcl]
foreach side {receive transmit} {
  set rows [lane_rows $side]
  foreach row $rows {
    lassign $row lane data clock
    if {$data eq ""} {
      check 0 "$lane reaches no capture flop"
    } else {
      puts [format "  lane  %-8s %-12s %7.3f ns" $side $lane [expr {$data - $clock}]]
    }
  }
  set spread [lane_spread $rows]
  if {$spread ne ""} {
    check [expr {$spread <= $lane_limit}] [format "%s lane skew %.3f ns over %d lanes, limit %.1f" $side $spread [llength $rows] $lane_limit]
  }
}

puts "clock check: $corner corner, $failures failed"
exit [expr {$failures > 0}]
