# Functional ECO on the routed and filled database

source flow/common.tcl
source flow/report.tcl

open_stage finish
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Write everything from here into the ECO's own folder
set build $::env(ECO_BUILD)
file mkdir $build/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_EDITS)

# Extract each corner's wires and read them back for timing
proc read_wires {name} {
  global build platform
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -corner [lsearch -exact {slow fast} $corner]
    write_spef $build/$name.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.$corner.spef
  }
}

# Time the start on its extracted wires
read_wires start
report_stage start

# Report the worst paths into each input that the patch moves, and those through the swapped pads' inputs
proc report_changed {name} {
  global build eco_pins eco_swaps
  set pins {}
  foreach change $eco_pins {
    lappend pins [lindex $change 0]/[lindex $change 1]
  }
  foreach swap $eco_swaps {
    foreach pin [get_pins -quiet [lindex $swap 0]/*] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  set report [open $build/reports/$name.changed.rpt w]
  foreach pin [lsort -unique $pins] {
    if {[llength [get_pins -quiet $pin]] == 0} {
      continue
    }
    foreach corner {slow fast} {
      foreach delay {max min} {
        set paths [find_timing_paths -through [get_pins $pin] -corner $corner -path_delay $delay]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts "$name: $corner $delay through $pin slack $slack"
        puts $report "$corner $delay through $pin slack $slack"
      }
    }
  }
  close $report
}
report_changed start

# Note each net's wiring, to count the nets that the router changes
proc wiring {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set result [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $result
}
set wiring_start [wiring]

# Begin an edit session of the global router
global_route -start_incremental -allow_congestion

# Keep every cell of the start where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked [$inst getName]
  }
}
set touched {}

# Swap pad masters in their slots
# The bond pad's net keeps its wiring, but the core side is routed again, since the new master's pins have
# other shapes (the tri-state pad's c2p is narrower, and its c2p_en lies where the old c2p was).
foreach swap $eco_swaps {
  lassign $swap name master_name
  set old [$block findInst $name]
  set location [$old getLocation]
  set orient [$old getOrient]
  set status [$old getPlacementStatus]
  set connections {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] $net
    if {![$net isSpecial] && [llength [$net getBTerms]] == 0} {
      lappend touched $net
    }
  }
  odb::dbInst_destroy $old
  set pad [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $pad setOrient $orient
  $pad setLocation {*}$location
  $pad setPlacementStatus $status
  foreach {pin net} $connections {
    [$pad findITerm $pin] connect $net
  }
  puts "eco: $name now $master_name"
}

# Find free sites from the filler cells, for new cells near a spot
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}

proc free_spot {x y width {reach_um 20}} {
  global fillers dbu block
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {$reach_um * $dbu}]
  set rows {}
  foreach filler $fillers {
    set box [$filler getBBox]
    if {abs([$box xMin] - $x) < $reach && abs([$box yMin] - $y) < $reach} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$filler getOrient]]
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
  if {$best eq "" && $reach_um < 400} {
    return [free_spot $x $y $width [expr {2 * $reach_um}]]
  }
  return $best
}

# Add the new cells and nets
# A new load may join a net kept from repair, such as a leaf of the test mode tree, which stays kept.
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $kept
    lappend touched $net
  }
  lappend added $inst
}

# Move the changed inputs to their new signals
foreach change $eco_pins {
  lassign $change name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  $iterm connect $net
  lappend touched $net
}

# Take out the gates that nothing reads any more
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
set kept {}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
set touched $kept

# Place each new cell on free sites nearest the cells it joins, from the register end
# A cell that joins only new cells waits until they stand, so the list is walked until all are placed.
set waiting $added
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other_inst getMaster] isPad] || [[$other_inst getMaster] isBlock]} {
          continue
        }
        if {[$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend next $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set spot [free_spot $x $y [[$inst getMaster] getWidth]]
    if {$spot eq ""} {
      error "eco: no free sites near [$inst getName]"
    }
    lassign $spot spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set remaining {}
    foreach filler $fillers {
      set filler_box [$filler getBBox]
      if {[$filler_box xMax] > [$box xMin] && [$filler_box xMin] < [$box xMax] && [$filler_box yMin] == [$box yMin]} {
        odb::dbInst_destroy $filler
      } else {
        lappend remaining $filler
      }
    }
    set fillers $remaining
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}]"
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco: new cells join nothing placed: [lmap inst $next {$inst getName}]"
  }
  set waiting $next
}

# Fill the gaps left by removed cells and the rest of the freed stretches
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Clear the metal fill in boxes given by layer, binned on a 20 um grid
proc clear_fill {boxes} {
  global block dbu
  set bin [expr {20 * $dbu}]
  set bins {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
      for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
        dict lappend bins "$layer $column $row" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set cleared 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    set hit 0
    for {set column [expr {[$rect xMin] / $bin}]} {$column <= [$rect xMax] / $bin && !$hit} {incr column} {
      for {set row [expr {[$rect yMin] / $bin}]} {$row <= [$rect yMax] / $bin && !$hit} {incr row} {
        if {![dict exists $bins "$layer $column $row"]} {
          continue
        }
        foreach box [dict get $bins "$layer $column $row"] {
          lassign $box x0 y0 x1 y1
          if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      odb::dbFill_destroy $fill
      incr cleared
    }
  }
  return $cleared
}

# Clear the fill over the new cells, so the router reaches their pins
set boxes {}
set margin [expr {2 * $dbu}]
foreach inst $added {
  set box [$inst getBBox]
  foreach layer {Metal1 Metal2 Metal3} {
    lappend boxes [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                     [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
puts "eco: [clear_fill $boxes] fill shapes cleared over the new cells"

# Route the changed nets again, every other wire loaded as it stands
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $added] cells added, [llength $eco_removed] removed, [llength $eco_swaps] swapped, [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt
detailed_route -output_drc $build/reports/eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Release the start's cells
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Count the nets whose wiring changed, those the router moved aside too
set wiring_end [wiring]
set rerouted {}
dict for {name shape} $wiring_end {
  if {![dict exists $wiring_start $name] || [dict get $wiring_start $name] ne $shape} {
    lappend rerouted [$block findNet $name]
  }
}
puts "eco: [llength $rerouted] nets routed again, [llength $touched] of them changed by the patch"

# Clear the fill within the fill rules' distance of every rerouted wire
# The router keeps only the metal spacing from fill, which the kit's fill rules (M4Fil.c) break. The new
# wires add metal where the fill goes, so the density windows keep their share without new fill.
set margins {}
set handle [open $platform/fill.json]
foreach line [split [read $handle] \n] {
  regexp {"name"\s*:\s*"([^"]+)"} $line -> fill_layer
  if {[regexp {"space_to_non_fill"\s*:\s*([0-9.]+)} $line -> space]} {
    dict set margins $fill_layer [expr {round($space * $dbu)}]
  }
}
close $handle
set boxes {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $rerouted {
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      if {![dict exists $margins [$layer getName]]} {
        continue
      }
      set margin [dict get $margins [$layer getName]]
      lappend boxes [list [$layer getName] [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                       [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
  }
}
puts "eco: [clear_fill $boxes] fill shapes cleared beside the rerouted wires"

# Time the result as the start was timed
read_wires finish
report_stage eco [list "drc [count_violations $build/reports/eco.drc.rpt]"]
report_changed eco

save_stage finish
file copy -force $build/finish.def $build/$top.def
file copy -force $build/finish.v $build/$top.v
