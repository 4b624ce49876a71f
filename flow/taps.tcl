# Memory clock taps trimmed on the routed layout

source flow/common.tcl
source flow/report.tcl
source checks/clock_leads.tcl

read_db $build/route.odb
define_corners slow
foreach lib [concat [list $stdcell_slow $io_slow] $::env(FLOW_SLOW_MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Estimate the wires of a trial change from the extraction rules, as the clock tree stage does
set_extraction_rules_file $platform/rcx_patterns.rules

# Window of each lead and of the core skew at the slow corner, less the margins kept at sign-off (ns)
# A pin is changed only when it lies outside the window less half the margins, and is then aimed at the
# middle of the window less the whole margins, so a trim that lands a little off its estimate is not
# changed again in the next round.
set lead_low 0.3
set lead_high 0.4
set lead_margin 0.02
set skew_limit 0.6
set skew_margin 0.04
set rounds 3

# Extract the layout as sign-off does and time the slow corner on it
# The layout tool's own extraction read the memory leads 5 to 17 ps longer than sign-off's and the core
# skew 21 ps larger on the same layout, so the extraction runs in OpenROAD with sign-off's rules and cuts.
proc signoff_parasitics {} {
  global build
  write_def $build/taps.extract.def
  set ::env(EXTRACT_DEF) $build/taps.extract.def
  set ::env(EXTRACT_PREFIX) $build/taps
  exec {*}$::env(FLOW_OPENROAD) flow/extract.tcl > $build/logs/taps.extract.log 2>@1
  file delete $build/taps.extract.def
  read_spef $build/taps.slow.spef
}

# Measure each core memory pin's lead and the core clock's sink spread
proc measure {} {
  report_worst_slack -max -digits 3
  set source [get_pins u_pad_core_clk/p2c]
  set registers {}
  set all {}
  foreach row [clock_sinks core $source] {
    lassign $row name arrival memory
    lappend all $arrival
    if {!$memory} {
      lappend registers $arrival
    }
  }
  set start [rise_arrival $source]
  set pins {}
  foreach {pin flops} [memory_lead_pins] {
    if {[llength $flops] == 0} {
      continue
    }
    set lead [memory_lead $pin $flops]
    set name [get_full_name $pin]
    set outputs [get_pins -quiet [string range $name 0 [string last / $name]][string index [file tail $name] 0]_DOUT*]
    set read ""
    if {[llength $outputs] > 0} {
      set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
      if {[llength $paths] > 0} {
        set read [get_property [lindex $paths 0] slack]
      }
    }
    dict set pins $name [list $pin $flops $lead [expr {[rise_arrival $pin] - $start + $lead}] $read]
  }
  set all [lsort -real $all]
  set registers [lsort -real $registers]
  return [dict create pins $pins low [lindex $all 0] high [lindex $all end] \
            register_low [lindex $registers 0] register_high [lindex $registers end]]
}

proc print_measure {label figures} {
  dict for {name row} [dict get $figures pins] {
    puts [format "taps: %s %s %.3f ns ahead of its flops" $label $name [lindex $row 2]]
  }
  puts [format "taps: %s core skew %.3f ns over every sink, registers alone %.3f ns" $label \
          [expr {[dict get $figures high] - [dict get $figures low]}] \
          [expr {[dict get $figures register_high] - [dict get $figures register_low]}]]
}

# Work out the window of one pin's lead, narrowed where the lead would set the core skew
proc lead_window {figures flop_time {share 1.0}} {
  global lead_low lead_high lead_margin skew_limit skew_margin
  set low [expr {$lead_low + $share * $lead_margin}]
  set skew_high [expr {$flop_time - [dict get $figures register_high] + $skew_limit - $share * $skew_margin}]
  set high [expr {min($lead_high - $share * $lead_margin, $skew_high)}]
  if {$high < $low} {
    set high $low
  }
  return [list $low $high]
}

# List the tap cells between a memory clock pin and its tree net, from the tree down
proc tap_chain {clock} {
  set chain {}
  set net [[sta::sta_to_db_pin $clock] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match memory_clock_tap_* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Find the free stretch of a row nearest a spot that takes a cell of a width, in database units
# Filler cells mark the free sites of the routed rows. A buffer placed there is timed where it will stay,
# while one left for the legalizer to place landed up to 35 um away and 0.03 ns off its estimate.
proc list_fillers {} {
  set ::fillers {}
  set ::spots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend ::fillers [list [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]]
    }
  }
}

proc free_spot {x y width} {
  if {[dict exists $::spots "$x $y $width"]} {
    return [dict get $::spots "$x $y $width"]
  }
  set block [ord::get_db_block]
  set reach [expr {40 * [$block getDbUnitsPerMicron]}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach filler $::fillers {
    lassign $filler x0 y0 x1 orient
    if {abs($x0 - $x) < $reach && abs($y0 - $y) < $reach} {
      dict lappend rows $y0 [list $x0 $x1 $orient]
    }
  }
  set best ""
  set best_distance 1e18
  dict for {row_y pieces} $rows {
    set stretches {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece x0 x1 orient
      if {[llength $stretches] > 0 && [lindex $stretches end 1] == $x0} {
        lset stretches end 1 $x1
      } else {
        lappend stretches $piece
      }
    }
    foreach stretch $stretches {
      lassign $stretch x0 x1 orient
      if {$x1 - $x0 < $width} {
        continue
      }
      set spot_x [expr {min(max($x, $x0), $x1 - $width)}]
      set spot_x [expr {$x0 + ($spot_x - $x0) / $site * $site}]
      set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $spot_x $row_y $orient]
      }
    }
  }
  dict set ::spots "$x $y $width" $best
  return $best
}

# Find a spot for a buffer on the wire to the pin, beside the pin's tap cell, halfway or near the pin
proc tap_spot {iterm master place} {
  set driver [[net_driver [$iterm getNet]] getInst]
  lassign [$driver getLocation] x y
  set pin [$iterm getBBox]
  set share [dict get {tap 0.0 half 0.5 pin 1.0} $place]
  set x [expr {round($x + $share * (([$pin xMin] + [$pin xMax]) / 2 - $x))}]
  set y [expr {round($y + $share * (([$pin yMin] + [$pin yMax]) / 2 - $y))}]
  set spot [free_spot $x $y [$master getWidth]]
  if {$spot eq ""} {
    return [concat [$driver getLocation] [$driver getOrient]]
  }
  return $spot
}

# Take out the filler cells under a cell
proc take_spot {cell} {
  set box [$cell getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set filler [$inst getBBox]
    if {[$filler xMax] > [$box xMin] && [$filler xMin] < [$box xMax] && [$filler yMax] > [$box yMin] && [$filler yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Tell whether a tap cell is the first of its chain, the one on the tree net
proc tree_tap {cell} {
  set driver [net_driver [[$cell findITerm A] getNet]]
  return [expr {$driver eq "NULL" || ![string match memory_clock_tap_* [[$driver getInst] getName]]}]
}

# Place a resized first tap cell on free sites nearest its old place, unless it fits in its own
proc first_tap_spot {cell old} {
  if {[[$cell getMaster] getWidth] <= [$old getWidth]} {
    return
  }
  lassign [$cell getLocation] x y
  set spot [free_spot $x $y [[$cell getMaster] getWidth]]
  if {$spot ne ""} {
    lassign $spot x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    take_spot $cell
  }
}

# Make one change to a pin's tap and return how to undo it
# A change is a resize of one tap cell, a buffer added on the wire to the pin, or the last tap cell taken out.
set trim_count 0

proc apply_change {clock change} {
  global trim_count
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $clock]
  lassign $change kind cell master place
  switch $kind {
    resize {
      set old [$cell getMaster]
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster [[ord::get_db] findMaster $master]
      $cell setDoNotTouch $kept
      return [list resize $cell $old]
    }
    add {
      incr trim_count
      set name memory_clock_tap_trim_$trim_count
      set old [$iterm getNet]
      lassign [tap_spot $iterm [[ord::get_db] findMaster $master] $place] x y orient
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $old
      [$buffer findITerm X] connect $net
      $iterm connect $net
      $buffer setOrient $orient
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      return [list add $buffer $net $old]
    }
    remove {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [[$cell findITerm A] getNet]
      return [list remove $cell $old]
    }
    lift {
      set input [$cell findITerm A]
      set old [$input getNet]
      set upper [lift_net $cell]
      set kept [list [$cell isDoNotTouch] [$old isDoNotTouch] [$upper isDoNotTouch]]
      foreach object [list $cell $old $upper] {
        $object setDoNotTouch 0
      }
      $input disconnect
      $input connect $upper
      foreach object [list $cell $old $upper] flag $kept {
        $object setDoNotTouch $flag
      }
      return [list lift $cell $old]
    }
  }
}

proc undo_change {clock undo} {
  set iterm [sta::sta_to_db_pin $clock]
  switch [lindex $undo 0] {
    resize {
      lassign $undo kind cell old
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster $old
      $cell setDoNotTouch $kept
    }
    add {
      lassign $undo kind buffer net old
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $iterm connect $old
    }
    remove {
      lassign $undo kind cell old
      $iterm disconnect
      $iterm connect $old
    }
    lift {
      lassign $undo kind cell old
      set input [$cell findITerm A]
      set upper [$input getNet]
      set kept [list [$cell isDoNotTouch] [$old isDoNotTouch] [$upper isDoNotTouch]]
      foreach object [list $cell $old $upper] {
        $object setDoNotTouch 0
      }
      $input disconnect
      $input connect $old
      foreach object [list $cell $old $upper] flag $kept {
        $object setDoNotTouch $flag
      }
    }
  }
}

# List the changes open to a pin, single and paired with a buffer at the pin, and apart from them the
# resizes of the first tap cell
# Resizing the first tap cell moves its input pin on the tree net. Laying that net's wires again spread the
# registers 0.11 ns further in a trial on four tree nets, so the net keeps its wires and the router adds
# only a stub to the moved pin.
set tap_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set added_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Net one tree level above a first tap cell, where its driver is a tree buffer
# A memory whose tap already has the largest cell and still lags its window is fed from there, one
# buffer earlier, and added cells then bring it back into the window if it overshoots.
proc lift_net {cell} {
  set driver [net_driver [[$cell findITerm A] getNet]]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc pin_changes {clock} {
  global tap_sizes added_sizes
  set chain [tap_chain $clock]
  set singles {}
  foreach cell [lrange $chain 1 end] {
    foreach master $tap_sizes {
      if {$master ne [[$cell getMaster] getName]} {
        lappend singles [list [list resize $cell $master]]
      }
    }
  }
  set adds {}
  if {[llength $chain] > 0} {
    foreach master $added_sizes {
      foreach place {tap half pin} {
        lappend adds [list add {} $master $place]
      }
    }
  }
  foreach add $adds {
    lappend singles [list $add]
  }
  if {[llength $chain] > 1 && [llength [[[[lindex $chain end] findITerm X] getNet] getITerms]] == 2} {
    lappend singles [list [list remove [lindex $chain end] {}]]
  }
  set pairs {}
  foreach single $singles {
    if {[lindex $single 0 0] eq "resize"} {
      foreach add $adds {
        lappend pairs [concat $single [list $add]]
      }
    }
  }
  set first {}
  if {[llength $chain] > 0} {
    set cell [lindex $chain 0]
    if {[lift_net $cell] ne "NULL"} {
      set lift [list lift $cell {} {}]
      lappend first [list $lift]
      foreach add $adds {
        lappend first [list $lift $add]
      }
    }
    foreach master $tap_sizes {
      if {$master ne [[$cell getMaster] getName]} {
        set resize [list resize $cell $master]
        lappend first [list $resize]
        foreach add $adds {
          lappend first [list $resize $add]
        }
      }
    }
  }
  return [list $singles $pairs $first]
}

# Estimate a pin's lead after a set of changes, from placement wires, then undo them
proc try_changes {clock flops changes} {
  set undos {}
  foreach change $changes {
    lappend undos [apply_change $clock $change]
  }
  estimate_parasitics -placement
  set lead [memory_lead $clock $flops]
  foreach undo [lreverse $undos] {
    undo_change $clock $undo
  }
  return $lead
}

proc change_text {changes} {
  set parts {}
  foreach change $changes {
    lassign $change kind cell master place
    switch $kind {
      resize {lappend parts "[$cell getName] to $master"}
      add {lappend parts "$master added at the [dict get {tap "tap cell" half "middle of the wire" pin pin} $place]"}
      remove {lappend parts "[$cell getName] taken out"}
      lift {lappend parts "[$cell getName] fed one tree level higher"}
    }
  }
  return [join $parts ", "]
}

# Choose each pin's change on placement estimates, counted from its extracted lead
# The estimate of each change is taken against the estimate of the pin as it stands, so only the
# difference that the change makes is trusted, not the estimate's own error.
# A pin that its last change brought nearer its aim, and inside its window, is left there, since the
# estimates offered nothing closer: one memory otherwise went back and forth between two taps each round.
# A pin that its last change left outside the window is aimed again with its scaled estimates: one memory
# went from 0.285 to 0.414 ns on one tap cell taken out, 1 ps nearer the aim, and was kept there.
set changed {}

# Scale each pin's estimates by what its last change did once routed
# A long tap wire through a crowded gap moved its pin twice as far as the placement estimate said, so the
# pin went back and forth across its window.
set predicted {}
set gains {}

proc choose_changes {figures} {
  global changed predicted gains
  set chosen {}
  set aims {}
  dict for {name row} [dict get $figures pins] {
    lassign $row clock flops lead flop_time
    if {[dict exists $predicted $name]} {
      lassign [dict get $predicted $name] before step used
      if {abs($step) >= 0.02} {
        set gain [expr {min(3.0, max(0.5, $used * ($lead - $before) / $step))}]
        dict set gains $name $gain
        puts [format "taps: %s moved %.3f ns for an estimate of %.3f ns, later estimates scaled by %.2f" \
                $name [expr {$lead - $before}] $step $gain]
      }
      dict unset predicted $name
    }
    lassign [lead_window $figures $flop_time 0.5] low high
    if {$lead >= $low && $lead <= $high} {
      continue
    }
    lassign [lead_window $figures $flop_time 0.0] outer_low outer_high
    lassign [lead_window $figures $flop_time] low high
    set error [expr {abs($lead - ($low + $high) / 2)}]
    if {[dict exists $changed $name] && $error < [dict get $changed $name] && $lead >= $outer_low \
          && $lead <= $outer_high} {
      puts [format "taps: %s %.3f ns, window %.3f to %.3f, kept as its last change left it" $name $lead $low $high]
      continue
    }
    dict set aims $name [list $low $high]
  }
  if {[dict size $aims] == 0} {
    return {}
  }
  estimate_parasitics -placement
  list_fillers
  dict for {name window} $aims {
    lassign [dict get $figures pins $name] clock flops lead flop_time
    lassign $window low high
    lassign [lead_window $figures $flop_time 0.5] inner_low inner_high
    set aim [expr {($low + $high) / 2}]
    set base [memory_lead $clock $flops]
    set gain [expr {[dict exists $gains $name] ? [dict get $gains $name] : 1.0}]
    lassign [pin_changes $clock] singles pairs first
    set best ""
    set best_error 1e9
    foreach group [list $singles $pairs $first] kind {own own first} {
      if {$best_error <= ($high - $low) / 4} {
        break
      }

      # Resize the first tap cell only for a pin that no change on its own nets brings inside the window
      if {$kind eq "first" && $best ne "" && [lindex $best 1] >= $inner_low && [lindex $best 1] <= $inner_high} {
        break
      }
      foreach changes $group {
        set expected [expr {$lead + $gain * ([try_changes $clock $flops $changes] - $base)}]
        set error [expr {abs($expected - $aim)}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $changes $expected]
        }
      }
    }
    if {$best eq "" || $best_error >= abs($lead - $aim)} {
      puts [format "taps: %s %.3f ns, window %.3f to %.3f, no change comes closer" $name $lead $low $high]
      continue
    }
    lassign $best changes expected
    puts [format "taps: %s %.3f ns, window %.3f to %.3f, %s, expected %.3f ns" $name $lead $low $high \
            [change_text $changes] $expected]
    lappend chosen $clock $changes
    dict set changed $name [expr {abs($lead - $aim)}]
    dict set predicted $name [list $lead [expr {$expected - $lead}] $gain]
  }
  estimate_parasitics -placement
  return $chosen
}

# Take out the filler cells around a spot, so a changed cell has room beside it
proc clear_fillers {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {30 * $dbu}]
  set reach_y [expr {12 * $dbu}]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
      odb::dbInst_destroy $inst
    }
  }
}

# Place the changed cells with every other cell locked, then fill the rows again
proc legalize {cells} {
  set block [ord::get_db_block]
  set free {}
  foreach cell $cells {
    dict set free [$cell getName] 1
    set box [$cell getBBox]
    clear_fillers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set spots {}
  foreach cell $cells {
    lappend spots [$cell getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach cell $cells spot $spots {
    lassign $spot x y
    lassign [$cell getLocation] new_x new_y
    puts [format "taps: %s placed %.1f um from its spot" [$cell getName] \
            [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]]
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}

# Make the chosen changes, place them and route their nets again
proc make_changes {chosen} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set cells {}
  set nets {}
  set trees {}
  foreach {clock changes} $chosen {
    foreach change $changes {
      list_fillers
      set undo [apply_change $clock $change]
      switch [lindex $undo 0] {
        resize {
          set cell [lindex $undo 1]
          lappend cells $cell
          if {[tree_tap $cell]} {
            first_tap_spot $cell [lindex $undo 2]
            lappend trees [[$cell findITerm A] getNet]
          }
        }
        add {
          set cell [lindex $undo 1]
          take_spot $cell
          lappend cells $cell
        }
        remove {
          set cell [lindex $undo 1]
          set net [[$cell findITerm X] getNet]
          $cell setDoNotTouch 0
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $net
          lappend nets [[sta::sta_to_db_pin $clock] getNet]
          set cell ""
        }
        lift {
          set cell [lindex $undo 1]
          lappend nets [lindex $undo 2]
          lappend cells $cell
        }
      }
      if {$cell ne ""} {
        foreach iterm [$cell getITerms] {
          if {[lsearch {POWER GROUND} [$iterm getSigType]] < 0 && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  legalize $cells

  # Keep the taps from later repair
  foreach cell $cells {
    $cell setDoNotTouch 1
  }

  # Take the wires off the changed nets, so the router lays them afresh
  foreach net [lsort -unique $nets] {
    if {[lsearch -exact $trees $net] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/reports/taps.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
}


# Speed up the tree's late branches before the taps are trimmed
# Once routed, the long upper nets of a few core branches came out later than the tree builder estimated:
# on one layout 548 registers below one trunk buffer were clocked up to 0.37 ns after the earliest ones,
# while every memory clock pin must lead its flops by 0.3 ns within a core skew of 0.6 ns, which leaves
# the registers about 0.26 ns. Each tree buffer on the way to a register later than the earliest register
# plus that aim is sized up one step, where every register below it stays clear of the earliest by the
# guard, so no register becomes the new earliest. The buffers keep their input wires, as a resized tap cell
# does, and their output nets are routed again. One round brought the registers from 0.320 to 0.271 ns
# apart on one layout and from 0.368 to 0.325 ns on another; a second round, which sizes the same
# branches' upper buffers again, spread them by 0.036 and 0.034 ns more, so there is one round. Taking
# single buffers out of late branches instead gained 0.043 ns on the second layout and nothing on the first.
set branch_aim 0.26
set branch_guard 0.12
set branch_rounds 1
set branch_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc tree_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# List each tree buffer with the earliest and latest register below it
proc branch_spans {figures} {
  set spans {}
  set source [get_pins u_pad_core_clk/p2c]
  foreach row [clock_sinks core $source] {
    lassign $row name arrival memory
    if {$memory} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set key [$inst getName]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] low high
        dict set spans $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set spans $key [list $arrival $arrival]
      }
      set input NULL
      foreach pin {A CLK A0} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          break
        }
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $spans
}

proc speed_branches {figures} {
  global branch_aim branch_guard branch_sizes
  set low [dict get $figures register_low]
  set aim [expr {$low + $branch_aim}]
  set spans [branch_spans $figures]
  set block [ord::get_db_block]
  set chosen {}
  dict for {name span} $spans {
    lassign $span first last
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![tree_buffer $inst] || $last <= $aim || $first < $low + $branch_guard} {
      continue
    }
    set size [lsearch -exact $branch_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $branch_sizes] - 1} {
      continue
    }
    lappend chosen $inst [lindex $branch_sizes [expr {$size + 1}]]
  }
  puts [format "taps: branches later than %.3f ns, [expr {[llength $chosen] / 2}] tree buffers sized up" $aim]
  if {[llength $chosen] == 0} {
    return 0
  }
  global_route -start_incremental
  set cells {}
  set nets {}
  foreach {inst master} $chosen {
    list_fillers
    set old [$inst getMaster]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
    first_tap_spot $inst $old
    lappend cells $inst
    lappend nets [[$inst findITerm X] getNet]
  }
  legalize $cells
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/reports/taps.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
  return [expr {[llength $chosen] / 2}]
}

# Feed late branches that a memory cuts off from their driver from one level higher
# The tree builder places its cells by straight distance, so a branch can sit across a memory from its
# driver. Its input net then runs round the memory's end: on one layout 1,500 um of wire for a 260 um span
# left 21 registers 0.35 ns after the earliest, at a tree buffer already of the largest size. A branch
# whose every register is later than the aim, and whose input net is routed over twice its span, is fed
# from the input net of its driver instead. Only the highest of nested branches is changed: a first trial
# that changed four branches, two of them nested, left that layout's core skew at 0.777 ns.
set detour_ratio 2.0
set detour_min_um 200

proc route_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc reparent_branches {figures} {
  global branch_aim branch_guard detour_ratio detour_min_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low [dict get $figures register_low]
  set aim [expr {$low + $branch_aim}]
  set spans [branch_spans $figures]
  set candidates {}
  dict for {name span} $spans {
    lassign $span first last
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![tree_buffer $inst] || $first <= $aim} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set span_um [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set length [route_length $net]
    if {$length < $detour_min_um || $length < $detour_ratio * $span_um} {
      continue
    }
    dict set candidates $name [list $inst $net $upper $length $span_um $first $last]
  }

  # Take only the highest of nested candidates
  set chosen {}
  set upper_loads {}
  dict for {name candidate} $candidates {
    lassign $candidate inst net upper length span_um first last
    set nested 0
    set above $net
    for {set depth 0} {$depth < 40 && $above ne "NULL"} {incr depth} {
      set driver [net_driver $above]
      if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
        break
      }
      if {[dict exists $candidates [[$driver getInst] getName]]} {
        set nested 1
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
    }
    if {$nested} {
      continue
    }

    # Keep the upper net within the library's fanout limit of 8
    set upper_name [$upper getName]
    if {![dict exists $upper_loads $upper_name]} {
      set loads 0
      foreach iterm [$upper getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      dict set upper_loads $upper_name $loads
    }
    if {[dict get $upper_loads $upper_name] >= 8} {
      puts [format "taps: %s not fed from %s, which drives 8" $name $upper_name]
      continue
    }
    dict incr upper_loads $upper_name
    puts [format "taps: %s fed from %s, %.0f um of route for a %.0f um span, registers %.3f to %.3f ns" \
            $name $upper_name $length $span_um [expr {$first - $low}] [expr {$last - $low}]]
    lappend chosen $inst $net $upper
  }
  if {[llength $chosen] > 0} {
    feed_branches $chosen
  }
  return $chosen
}

# Move each branch buffer's input to the given net and route the changed nets again
proc feed_branches {chosen} {
  global_route -start_incremental
  foreach {inst net upper} $chosen {
    set kept [list [$inst isDoNotTouch] [$net isDoNotTouch] [$upper isDoNotTouch]]
    foreach object [list $inst $net $upper] {
      $object setDoNotTouch 0
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $upper
    foreach object [list $inst $net $upper] flag $kept {
      $object setDoNotTouch $flag
    }
    foreach changed [list $net $upper] {
      set wire [$changed getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/reports/taps.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
}

# Leave Metal2 room for pin access, as the route stage does
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Measure the routed layout
set started [clock seconds]
file delete $build/reports/taps.drc.rpt
signoff_parasitics
set before [measure]
print_measure before $before
set figures $before

# Keep the fed branches only where the registers come closer together
proc register_spread {figures} {
  return [expr {[dict get $figures register_high] - [dict get $figures register_low]}]
}

set fed [reparent_branches $figures]
if {[llength $fed] > 0} {
  signoff_parasitics
  set fed_figures [measure]
  print_measure "fed again" $fed_figures
  if {[register_spread $fed_figures] < [register_spread $figures]} {
    set figures $fed_figures
  } else {
    set back {}
    foreach {inst net upper} $fed {
      lappend back $inst $upper $net
    }
    feed_branches $back
    signoff_parasitics
    set figures [measure]
    print_measure "fed back" $figures
  }
}
for {set round 1} {$round <= $branch_rounds} {incr round} {
  if {[speed_branches $figures] == 0} {
    break
  }
  signoff_parasitics
  set figures [measure]
  print_measure "branch round $round" $figures
}

# Trim the taps, a few rounds at most
for {set round 1} {$round <= $rounds} {incr round} {
  set chosen [choose_changes $figures]
  if {[llength $chosen] == 0} {
    puts "taps: round $round, no pin left to change"
    break
  }
  puts "taps: round $round, [expr {[llength $chosen] / 2}] pins changed"
  make_changes $chosen
  signoff_parasitics
  set figures [measure]
  print_measure "round $round" $figures
}

# Repair setup at the slow corner on the same extraction
# The routed repair works on the layout tool's own extraction. On sign-off's extraction, with the kit's
# Liberty loading each late input at the top of its capacitance range, a core path can still miss, so the
# endpoints under a small margin are repaired here. Each change is chosen on placement estimates counted
# from the extracted slack, as the tap trim does.
set setup_margin 0.02
set repair_rounds 4
set repair_stages 6
set repair_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set repair_count 0

# List the core endpoints under the margin, with their extracted slack
proc late_endpoints {} {
  global setup_margin
  set ends {}
  foreach path [find_timing_paths -path_group core -corner slow -path_delay max -slack_max $setup_margin \
                  -group_path_count 20 -endpoint_path_count 1] {
    dict set ends [get_property $path endpoint] [get_property $path slack]
  }
  return $ends
}

proc endpoint_slack {pin} {
  set path [find_timing_paths -to $pin -corner slow -path_delay max]
  return [get_property [lindex $path 0] slack]
}

# List the output pins of the slowest combinational stages of an endpoint's path, slowest first
# Buffers added earlier in the same choice are left out, since they are taken out again before routing.
proc late_stages {pin} {
  global repair_stages
  set path [lindex [find_timing_paths -to $pin -corner slow -path_delay max] 0]
  set stages {}
  set last ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last ne "" && [get_property $point_pin direction] eq "output"} {
      set iterm [sta::sta_to_db_pin $point_pin]
      if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch] && ![[$inst getMaster] isSequential] && ![dict exists $::fresh [$inst getName]]
            && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "SIGNAL" && [llength [[$iterm getNet] getBTerms]] == 0} {
          lappend stages [list $iterm [expr {$arrival - $last}]]
        }
      }
    }
    set last $arrival
  }
  set outputs {}
  foreach stage [lrange [lsort -real -decreasing -index 1 $stages] 0 [expr {$repair_stages - 1}]] {
    lappend outputs [lindex $stage 0]
  }
  return $outputs
}

# List the sizes of a cell's family, by the drive suffix of its name
proc cell_sizes {master} {
  if {![regexp {^(.*)_[0-9]+$} [$master getName] -> stem]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${stem}_\[0-9\]+\$" [$other getName]] && [$other getName] ne [$master getName]} {
        lappend sizes [$other getName]
      }
    }
  }
  return $sizes
}

# Find the middle of a net's loads, in database units
proc load_middle {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set box [$load getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Make one repair and return how to undo it
# A repair is a cell resized within its family, or a buffer that takes over every load of a stage's
# output, placed on free sites beside the driver or amid the loads.
proc apply_repair {change} {
  global repair_count
  set block [ord::get_db_block]
  lassign $change kind target master place
  switch $kind {
    resize {
      set old [$target getMaster]
      $target swapMaster [[ord::get_db] findMaster $master]
      return [list resize $target $old]
    }
    buffer {
      incr repair_count
      set name setup_repair_$repair_count
      set old [$target getNet]
      set loads {}
      foreach iterm [$old getITerms] {
        if {$iterm ne $target} {
          lappend loads $iterm
        }
      }
      set buffer_master [[ord::get_db] findMaster $master]
      if {$place eq "driver"} {
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [load_middle $loads] x y
      }
      set spot [free_spot $x $y [$buffer_master getWidth]]
      if {$spot eq ""} {
        set spot [concat [[$target getInst] getLocation] R0]
      }
      lassign $spot x y orient
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      [$buffer findITerm A] connect $old
      [$buffer findITerm X] connect $net
      $buffer setOrient $orient
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      return [list buffer $buffer $net $old $loads]
    }
  }
}

proc undo_repair {undo} {
  global repair_count
  switch [lindex $undo 0] {
    resize {
      lassign $undo kind cell old
      $cell swapMaster $old
    }
    buffer {
      lassign $undo kind buffer net old loads
      foreach load $loads {
        $load disconnect
        $load connect $old
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr repair_count -1
    }
  }
}

proc repair_text {change} {
  lassign $change kind target master place
  if {$kind eq "resize"} {
    return "[$target getName] [[$target getMaster] getName] to $master"
  }
  return "$master at the [dict get {driver driver loads {middle of the loads}} $place] of [[$target getInst] getName]/[[$target getMTerm] getName]"
}

# Estimate the worst slack of the late endpoints after the changes in hand, counted from their extracted slack
proc repaired_slack {ends bases} {
  set worst 1e9
  dict for {pin slack} $ends {
    set worst [expr {min($worst, $slack + [endpoint_slack $pin] - [dict get $bases $pin])}]
  }
  return $worst
}

# Choose repairs one at a time, each kept for the next, then undo them all for the routed pass
proc choose_repairs {ends} {
  global setup_margin
  estimate_parasitics -placement
  list_fillers
  set bases {}
  dict for {pin slack} $ends {
    dict set bases $pin [endpoint_slack $pin]
  }
  set worst [repaired_slack $ends $bases]
  set chosen {}
  set undos {}
  set ::fresh {}
  while {$worst < $setup_margin && [llength $chosen] < 6} {
    set pin [lindex [lsort -real -index 1 [lmap {pin slack} $ends {list $pin [expr {$slack + [endpoint_slack $pin] - [dict get $bases $pin]}]}]] 0 0]
    set changes {}
    foreach output [late_stages $pin] {
      foreach master [cell_sizes [[$output getInst] getMaster]] {
        lappend changes [list resize [$output getInst] $master]
      }
      foreach master $::repair_buffers {
        foreach place {driver loads} {
          lappend changes [list buffer $output $master $place]
        }
      }
    }
    set best ""
    set best_slack $worst
    foreach change $changes {
      set undo [apply_repair $change]
      estimate_parasitics -placement
      set slack [repaired_slack $ends $bases]
      undo_repair $undo
      if {$slack > $best_slack + 0.001} {
        set best $change
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      puts [format "taps: repair of %s found no change that gains" [get_full_name $pin]]
      break
    }
    puts [format "taps: repair %s, expected worst slack %.3f ns" [repair_text $best] $best_slack]
    lappend chosen $best
    set undo [apply_repair $best]
    if {[lindex $undo 0] eq "buffer"} {
      dict set ::fresh [[lindex $undo 1] getName] 1
    }
    lappend undos $undo
    set worst $best_slack
  }
  foreach undo [lreverse $undos] {
    undo_repair $undo
  }
  estimate_parasitics -placement
  return $chosen
}

# Make the chosen repairs, place them with every other cell locked and route their nets again
proc make_repairs {chosen} {
  global_route -start_incremental
  set cells {}
  set nets {}
  foreach change $chosen {
    list_fillers
    set undo [apply_repair $change]
    set cell [lindex $undo 1]
    if {[lindex $undo 0] eq "resize"} {
      first_tap_spot $cell [lindex $undo 2]
    } else {
      take_spot $cell
    }
    lappend cells $cell
    foreach iterm [$cell getITerms] {
      if {[lsearch {POWER GROUND} [$iterm getSigType]] < 0 && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  legalize [lsort -unique $cells]
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/reports/taps.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
}

# Repair the late endpoints, two rounds at most
set repair_started [clock seconds]
read_spef $build/taps.slow.spef
set repair_before [late_endpoints]
for {set round 1} {$round <= $repair_rounds} {incr round} {
  set ends [late_endpoints]
  dict for {pin slack} $ends {
    puts [format "taps: repair round %d, %s %.3f ns" $round [get_full_name $pin] $slack]
  }
  if {[dict size $ends] == 0} {
    puts "taps: repair round $round, every core endpoint meets setup with [format %.3f $setup_margin] ns"
    break
  }
  set chosen [choose_repairs $ends]
  if {[llength $chosen] == 0} {
    break
  }
  make_repairs $chosen
  signoff_parasitics
  set figures [measure]
  print_measure "repair round $round" $figures
}
dict for {pin slack} $repair_before {
  puts [format "taps: repair %s before %.3f after %.3f ns" [get_full_name $pin] $slack [endpoint_slack $pin]]
}
puts "taps: repair [expr {[clock seconds] - $repair_started}] s"

# Print each pin's lead and read setup before and after
foreach name [dict keys [dict get $before pins]] {
  lassign [dict get $before pins $name] pin flops old flop_time old_read
  lassign [dict get $figures pins $name] pin flops new flop_time new_read
  puts [format "taps: %-64s before %.3f after %.3f ns, read setup %s to %s" $name $old $new \
          [format_ns $old_read] [format_ns $new_read]]
}
set skew [expr {[dict get $figures high] - [dict get $figures low]}]
puts [format "taps: core skew before %.3f after %.3f ns" \
        [expr {[dict get $before high] - [dict get $before low]}] $skew]
puts "taps: [expr {[clock seconds] - $started}] s"

# Write the slow corner's figures on sign-off's wires, to which the fast corner's session adds its own
if {![file exists $build/reports/taps.drc.rpt]} {
  file copy -force $build/reports/route.drc.rpt $build/reports/taps.drc.rpt
}
set outside 0
dict for {name row} [dict get $figures pins] {
  set lead [lindex $row 2]
  if {$lead < $lead_low || $lead > $lead_high} {
    incr outside
  }
}
set lines [setup_lines slow]
lappend lines [hold_line slow] "drc [count_violations $build/reports/taps.drc.rpt]" \
  [format "core skew slow %.3f" $skew] "leads outside $outside"
set summary [open $build/reports/taps.summary.txt w]
foreach line $lines {
  puts "taps: $line"
  puts $summary "taps: $line"
}
close $summary
set report $build/reports/taps.timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -corner slow -through [get_pins *u_macro/*_DOUT*] -group_path_count 12 \
  -endpoint_path_count 1 -format end -digits 3 >> $report

save_stage taps
