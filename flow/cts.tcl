# Clock trees, memory clock taps, then setup and hold repair against the built trees

source flow/common.tcl
source flow/report.tcl

open_stage place
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Estimate wires from the extraction rules while the trees are built and tapped
# On the platform's flat wire values the core tree was balanced to 0.1 ns, yet its registers lay
# 0.30 ns apart once routed and extracted, which left no room for the memory taps.
set_extraction_rules_file $platform/rcx_patterns.rules

# Keep one clock mux for each domain and the forwarded clock's inverter, which the constraints and checks follow
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_(core|utmi|rx|tx)_clk_mux\.u_mux$|u_tx_clk_fwd\.} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Copy a clock gate whose flops spread beside each group of them
# The channel contexts' banks spread over about 0.9 x 1.2 mm, and the tree builder copied no gate, so each
# gate's branch ran up to 2 mm and its registers came out up to 0.5 ns apart. Flops are grouped on a grid of
# the given pitch, the largest group keeps the gate, and every other group gets a copy at its middle, on the
# gate's own enable, test enable and clock.
proc copy_spread_gates {pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$pitch * $dbu}]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set groups {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups "[expr {$x / $step}] [expr {$y / $step}]" $iterm
    }
    if {[dict size $groups] < 2} {
      continue
    }
    set keys [lsort -command [list apply {{groups a b} {
      expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
    }} $groups] [dict keys $groups]]
    foreach key [lrange $keys 1 end] {
      incr copies
      set name "[$gate getName]_copy_$copies"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      set iterms [dict get $groups $key]
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $copy setPlacementStatus PLACED
    }
  }
  puts "cts: $copies clock gate copies"
  detailed_placement
}
copy_spread_gates 250

# Build every tree at a fanout of 8 or less, the library's limit
# The weakest buffer is left out and leaf clusters are kept to 40 um, because the gated branches' leaves
# drifted up to 0.2 ns once routed and spread the registers over 0.39 ns. Leaf clusters of six sinks
# rather than eight gave the same placement 0.320 ns of register spread before the taps stage against
# 0.368, 5,311 tree buffers against 5,488 and 476 overflowed global route edges against 878.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 6 -sink_clustering_max_diameter 40 -max_skew 0.05 -clone_clock_gates
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_(core|utmi|rx|tx)_clk_mux\.u_mux$|u_tx_clk_fwd\.} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Read the constraints again so port budgets follow the built trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Find the flop that drives a net, through buffers, inverters and delay cells
proc launching_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL" && [string match sg13g2_*df* [[$cell getMaster] getName]]} {
      return $cell
    }
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$cell getMaster] getName]]} {
      return NULL
    }
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}

# Remove clock buffers left without loads, up the tree
proc prune_tree {net} {
  while {$net ne "NULL" && [net_loads $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# Connect a memory clock pin to a net through a chain of new cells, each beside the net's driver, the pin or
# at a share of the way between them, and time it
# A stretch longer than the span gets repeaters, since a bare wire of over 1 mm was timed up to 0.07 ns off
# its extracted delay. A link placed on the "line" names the repeater. Returns the pin's arrival, how much
# later the net's other loads became, and what was made.
proc try_tap {clock net chain {span 300}} {
  global tap_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm [clock_arrival $iterm]
    }
  }
  set near [[[net_driver $net] getInst] getBBox]
  set far [$clock getBBox]
  set length [expr {(abs([$far xMin] - [$near xMin]) + abs([$far yMax] - [$near yMax])) / double($dbu)}]

  # Add repeaters to each long stretch of the chain
  set repeater sg13g2_buf_8
  set links {}
  set last 0.0
  foreach link [concat $chain [list {{} 1.0}]] {
    lassign $link master place
    if {$place eq "line"} {
      set repeater $master
      continue
    }
    set share [expr {$place eq "driver" ? 0.0 : $place eq "pin" ? 1.0 : $place}]
    set count [expr {max(0, int(ceil(($share - $last) * $length / $span)) - 1)}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend links [list $repeater [expr {$last + ($share - $last) * $index / ($count + 1.0)}]]
    }
    if {$master ne ""} {
      lappend links [list $master $share]
    }
    set last $share
  }

  set made {}
  set from $net
  foreach link $links {
    lassign $link master share
    incr tap_count
    set name "memory_clock_tap_$tap_count"
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set tap_net [odb::dbNet_create $block "${name}_net"]
    [$tap findITerm A] connect $from
    [$tap findITerm X] connect $tap_net
    $tap setLocation [expr {round([$near xMin] + $share * ([$far xMin] - [$near xMin]))}] \
      [expr {round([$near yMax] + $share * ([$far yMax] - [$near yMax]))}]
    $tap setPlacementStatus PLACED
    lappend made $tap $tap_net
    set from $tap_net
  }
  $clock connect $from
  estimate_parasitics -placement
  set later 0.0
  foreach {iterm before} $loads {
    set later [expr {max($later, [clock_arrival $iterm] - $before)}]
  }
  return [list [clock_arrival $clock] $later $made]
}

proc undo_tap {clock made} {
  $clock disconnect
  foreach {tap tap_net} $made {
    odb::dbInst_destroy $tap
  }
  foreach {tap tap_net} $made {
    odb::dbNet_destroy $tap_net
  }
}

# Find the flops that take a memory port's data, or that launch a write-only port's address and enable
proc port_flops {inst port} {
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend flops [[$load getInst] findITerm CLK]
      }
    }
  }
  if {[llength $flops] > 0} {
    return $flops
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match "${port}_ADDR*" $pin] && $pin ne "${port}_MEN"} {
      continue
    }
    set launch [launching_flop [$iterm getNet]]
    if {$launch ne "NULL"} {
      lappend flops [$launch findITerm CLK]
    }
  }
  return $flops
}

proc flops_arrival {flops} {
  set total 0.0
  foreach pin $flops {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $flops]}]
}

proc core_port {flops} {
  foreach flop_clock [get_property [sta::db_to_sta_pin [lindex $flops 0]] clocks] {
    if {[get_name $flop_clock] eq "core"} {
      return 1
    }
  }
  return 0
}

# Tell whether a clock net lies below a clock gate
# A memory clock pin hung below a gate would be gated with that bank, so such nets are never taps.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return 1
    }
    if {![string match sg13g2_buf* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Cells a tap may string from a tree net to the pin
# Weak buffers and delay cells are left out, since their slow edges made taps land up to 0.07 ns from
# their estimates once routed.
set plain_chains {
  {}
  {{sg13g2_buf_16 driver}} {{sg13g2_buf_8 driver}} {{sg13g2_buf_4 driver}}
  {{sg13g2_buf_8 pin}} {{sg13g2_buf_4 pin}}
  {{sg13g2_buf_16 line}} {{sg13g2_buf_4 line}}
}

# Hang a memory clock pin that is off its tree on the net above its flops that lands it closest to the target
# A net that the new load makes later counts twice, since that delay reaches the registers too. The nets above
# the next flops are tried while no choice comes within the tolerance.
proc choose_tap {clock flops target tolerance {nets {}}} {
  global plain_chains
  foreach flop [expr {[llength $nets] ? {} : [lrange $flops 0 3]}] {
    set net [$flop getNet]
    while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      lappend nets $net
      set buffer [$driver getInst]
      if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm A] getNet]
    }
  }

  set best ""
  set best_error 1e9
  foreach {chains lowest highest} [list $plain_chains 1.2 -0.02] {
    foreach net $nets {
      if {$best_error <= $tolerance} {
        break
      }
      set driven [clock_arrival [net_driver $net]]
      if {[net_loads $net] >= 8 || $driven > $target - $highest || $driven < $target - $lowest || [behind_gate $net]} {
        continue
      }
      foreach chain $chains {
        lassign [try_tap $clock $net $chain] arrival later made
        set error [expr {abs($arrival - $target) + 2.0 * $later}]
        undo_tap $clock $made
        if {$error < $best_error} {
          set best_error $error
          set best [list $net $chain]
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }

  # Vary the best chain one cell at a time, in size and in place along the wire, for the last few hundredths
  for {set round 0} {$round < 3 && $best_error > $tolerance} {incr round} {
    lassign $best net chain
    set variants {}
    if {[lsearch -index 1 $chain line] < 0} {
      foreach master {sg13g2_buf_4 sg13g2_buf_16} {
        lappend variants [concat $chain [list [list $master line]]]
      }
    }
    if {[lsearch -index 1 $chain pin] < 0} {
      foreach master {sg13g2_buf_4 sg13g2_buf_8} {
        lappend variants [concat $chain [list [list $master pin]]]
      }
    }
    for {set index 0} {$index < [llength $chain]} {incr index} {
      lassign [lindex $chain $index] master place
      if {$place ne "line"} {
        foreach share {0.25 0.5 0.75} {
          lappend variants [lreplace $chain $index $index [list $master $share]]
        }
      }
      foreach family {{sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        if {[lsearch -exact $family $master] < 0} {
          continue
        }
        foreach other $family {
          if {$other ne $master} {
            lappend variants [lreplace $chain $index $index [list $other $place]]
          }
        }
      }
    }
    foreach chain $variants {
      lassign [try_tap $clock $net $chain] arrival later made
      set error [expr {abs($arrival - $target) + 2.0 * $later}]
      undo_tap $clock $made
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $chain]
      }
    }
  }
  lassign $best net chain
  lassign [try_tap $clock $net $chain] arrival later made
  set repeaters [expr {[llength $made] / 2 - [llength [lsearch -all -inline -index 1 -not $chain line]]}]
  return [list $net $chain $arrival $repeaters $best_error $made]
}

proc tap_text {net chain repeaters} {
  set cells {}
  foreach link $chain {
    lappend cells "[lindex $link 0] at [lindex $link 1]"
  }
  return "[$net getName][expr {[llength $cells] ? " through [join $cells {, }]" : ""}], $repeaters repeaters"
}

proc memory_ports {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach port {A B} {
      set clock [$inst findITerm ${port}_CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend ports $inst $port $clock
      }
    }
  }
  return $ports
}

# Hang each memory clock pin on the tree of its own flops, a set time earlier
# The tree builder gives memories a tree of their own that runs about 2 ns ahead of the flops,
# which costs the memory inputs their setup time. On the core clock an early tap buys read time
# and input hold inside the 0.6 ns skew target; the slower clocks need no read time, so their
# memories take the flops' own arrival. The tree's levels lie about 0.2 ns apart, so each pin is
# timed on the nets above its flops, straight or through tap buffers.
proc memory_clock_taps {core_early tolerance} {
  global tap_count
  set tap_count 0
  set moved 0
  foreach {inst port clock} [memory_ports] {
    set flops [port_flops $inst $port]
    if {[llength $flops] == 0} {
      puts "clock taps: [$inst getName] ${port}_CLK has no flops at its pins"
      continue
    }
    set early [expr {[core_port $flops] ? $core_early : 0.0}]
    set flop_time [flops_arrival $flops]

    # Take the pin off its own tree
    set old [$clock getNet]
    $clock disconnect
    set choice [choose_tap $clock $flops [expr {$flop_time - $early}] $tolerance]
    if {$choice eq ""} {
      $clock connect $old
      puts "clock taps: [$inst getName] ${port}_CLK keeps its tree, no net above its flops has room"
      continue
    }
    lassign $choice net chain arrival repeaters
    prune_tree $old
    incr moved
    puts [format "clock taps: %s %s_CLK on %s, flops at %.3f ns, pin at %.3f ns, %.3f ns early" \
            [$inst getName] $port [tap_text $net $chain $repeaters] $flop_time $arrival [expr {$flop_time - $arrival}]]
  }
  puts "clock taps: $moved memory clock pins moved"
}

# Find the tree net above a memory clock pin's tap cells
proc tap_root {clock} {
  set net [$clock getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match memory_clock_tap_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Measure each core memory's lead after repair and legalization, and choose the tap of a pin off the aim again
# Legalizing moves the tap cells off the spots where they were timed. A pin off the aim takes a tap from the
# same tree net or, where that net offers nothing within the tolerance, from every net above its flops, and
# keeps its old tap unless the new one is expected closer to the aim.
proc trim_memory_clock_taps {core_early tolerance rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set ports {}
    foreach {inst port clock} [memory_ports] {
      set flops [port_flops $inst $port]
      if {[llength $flops] > 0 && [core_port $flops]} {
        lappend ports $inst $port $clock $flops [expr {[flops_arrival $flops] - [clock_arrival $clock]}]
      }
    }
    set trimmed 0
    foreach {inst port clock flops lead} $ports {
      set flop_time [flops_arrival $flops]
      if {abs($lead - $core_early) <= $tolerance || $round == $rounds} {
        puts [format "clock taps: round %d, %s %s_CLK %.3f ns early" $round [$inst getName] $port $lead]
        continue
      }
      set root [tap_root $clock]
      set old [$clock getNet]
      $clock disconnect
      set target [expr {$flop_time - $core_early}]
      set choice [choose_tap $clock $flops $target $tolerance [list $root]]
      if {$choice eq "" || [lindex $choice 4] > $tolerance} {
        if {$choice ne ""} {
          undo_tap $clock [lindex $choice 5]
        }
        set wider [choose_tap $clock $flops $target $tolerance]
        if {$choice ne "" && ($wider eq "" || [lindex $wider 4] > [lindex $choice 4])} {
          if {$wider ne ""} {
            undo_tap $clock [lindex $wider 5]
          }
          lassign $choice net chain
          set choice [lreplace $choice 5 5 [lindex [try_tap $clock $net $chain] 2]]
        } else {
          set choice $wider
        }
      }

      # Keep the old tap unless the new one is expected closer to the aim
      if {$choice eq "" || [lindex $choice 4] >= abs($lead - $core_early)} {
        if {$choice ne ""} {
          undo_tap $clock [lindex $choice 5]
        }
        $clock connect $old
        puts [format "clock taps: round %d, %s %s_CLK %.3f ns early, kept" $round [$inst getName] $port $lead]
        continue
      }
      prune_tree $old
      lassign $choice net chain arrival repeaters
      incr trimmed
      puts [format "clock taps: round %d, %s %s_CLK %.3f ns early, now on %s, %.3f ns early" \
              $round [$inst getName] $port $lead [tap_text $net $chain $repeaters] [expr {$flop_time - $arrival}]]
    }
    if {$trimmed == 0} {
      break
    }
    detailed_placement
  }
}

# Aim the taps at the middle of the 0.3 to 0.4 ns window
memory_clock_taps 0.35 0.02
detailed_placement
estimate_parasitics -placement

# Give the memory inputs the taps stage's room as hold margin
# Once routed, the taps stage moves a memory clock pin up to about 0.2 ns later, which takes that much of
# its inputs' hold, so the repair holds them against a clock uncertainty of 0.25 ns in place of 0.05 ns.
set memory_clock_pins {}
foreach {inst port clock} [memory_ports] {
  lappend memory_clock_pins [sta::db_to_sta_pin $clock]
}
set_clock_uncertainty -hold 0.25 $memory_clock_pins

protect_transmit_lanes
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
unset_clock_uncertainty -hold $memory_clock_pins
check_placement

# Trim the taps on the legal placement
trim_memory_clock_taps 0.35 0.015 4
check_placement

# Keep the taps from later repair, which once resized a tap buffer and moved its pin by 0.05 ns
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match memory_clock_tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_stage cts

save_stage cts
