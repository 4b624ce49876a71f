# Flops behind clock gates, by clock domain

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_PLATFORM)/lef/bondpad_70x70.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set micron [$block getDefUnits]

# Domains by the clock mux or inverter that heads each tree
set roots [dict create u_core_clk_mux core u_utmi_clk_mux utmi u_rx_clk_mux net_rx u_tx_clk_mux net_tx \
  u_tx_clk_fwd net_tx_fwd]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk up from a clock net to its tree's head, noting the gates passed
proc trace {net} {
  global roots trace_cache
  set gates {}
  set path {}
  while {1} {
    if {[info exists trace_cache($net)]} {
      lassign $trace_cache($net) domain above
      set gates [concat $gates $above]
      break
    }
    lappend path $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set domain "none"
      set above {}
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set head ""
    dict for {key value} $roots {
      if {[string match "*$key*" $name]} {
        set head $value
      }
    }
    if {$head ne ""} {
      set domain $head
      set above {}
      break
    }
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      lappend gates $name
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set domain "other"
      set above {}
      break
    }
  }
  # Cache each net on the walk with the gates above it
  set count [llength $gates]
  foreach step $path {
    set trace_cache($step) [list $domain $gates]
  }
  return [list $domain $gates]
}

# Count flops and memory clock pins by domain, and each gate's sinks and their spread
set flops [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?df|^sg13g2_sdf} $master]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lassign [trace [$clock getNet]] domain gates
  dict incr flops $domain
  if {[llength $gates] > 0} {
    dict incr gated $domain
    set gate [lindex $gates 0]
    lassign [$inst getLocation] x y
    if {[info exists box($gate)]} {
      lassign $box($gate) count x0 y0 x1 y1
      set box($gate) [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
        [expr {max($y1, $y)}]]
    } else {
      set box($gate) [list 1 $x $y $x $y]
    }
    set gate_domain($gate) $domain
  }
}

# Report by domain
puts [format "%-12s %8s %8s %8s %6s" domain flops gated share gates]
set total 0
set total_gated 0
foreach domain [lsort [dict keys $flops]] {
  set count [dict get $flops $domain]
  set behind [expr {[dict exists $gated $domain] ? [dict get $gated $domain] : 0}]
  set gate_count 0
  foreach gate [array names gate_domain] {
    if {$gate_domain($gate) eq $domain} {
      incr gate_count
    }
  }
  puts [format "%-12s %8d %8d %7.1f%% %6d" $domain $count $behind [expr {100.0 * $behind / $count}] $gate_count]
  incr total $count
  incr total_gated $behind
}
puts [format "%-12s %8d %8d %7.1f%% %6d" all $total $total_gated [expr {100.0 * $total_gated / max($total, 1)}] \
  [llength [array names box]]]

# Gates by the spread of their flops, widest first
if {[info exists ::env(GATING_REPORT)]} {
  set out [open $::env(GATING_REPORT) w]
  puts $out "gate\tdomain\tflops\twidth_um\theight_um"
  set rows {}
  foreach gate [array names box] {
    lassign $box($gate) count x0 y0 x1 y1
    lappend rows [list $gate $gate_domain($gate) $count [expr {($x1 - $x0) / double($micron)}] \
      [expr {($y1 - $y0) / double($micron)}]]
  }
  foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $out [join [list [lindex $row 0] [lindex $row 1] [lindex $row 2] [format %.0f [lindex $row 3]] \
      [format %.0f [lindex $row 4]]] \t]
  }
  close $out
  puts "gates by spread: $::env(GATING_REPORT)"
}
