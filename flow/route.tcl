# Global and detailed routing on Metal2 to Metal5

source flow/common.tcl
source flow/report.tcl

open_stage cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Leave Metal2 room for pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Give the channels between inner memories the Metal2 that no cell pin takes there
source $build/floorplan.plan.tcl
foreach channel $plan_channels {
  set_global_routing_region_adjustment $channel -layer Metal2 -adjustment 0.15
}

# Close slits under 10 um between side-by-side memories on the layers that the memories block
# A slit narrower than a gcell still offers a few tracks, and wires crowded into it. The region reaches one
# gcell into each memory, since the router cuts only the gcells that lie wholly inside a region.
set gcell_width 6.3
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach west $macros {
  foreach east $macros {
    set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
    set y0 [expr {max([$west yMin], [$east yMin]) / double($dbu)}]
    set y1 [expr {min([$west yMax], [$east yMax]) / double($dbu)}]
    if {$gap > 0 && $gap < 10 && $y1 > $y0} {
      set x0 [expr {[$west xMax] / double($dbu) - $gcell_width}]
      set x1 [expr {[$east xMin] / double($dbu) + $gcell_width}]
      foreach layer {Metal2 Metal3 Metal4} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
      }
      puts "route: slit of $gap um closed at x [expr {[$west xMax] / double($dbu)}]"
    }
  }
}

# Put a diode beside each clock mux's test clock input
# The test clock nets are kept from repair from the placement on, and the antenna repair inserts no diode, so
# the utmi test clock's Metal5 wire from its pad broke the antenna ratio at its mux (208.8 against 200).
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach domain {core utmi rx tx} {
  set net [[[$block findInst u_pad_test_clk_$domain] findITerm p2c] getNet]
  set mux [$block findInst u_core.u_${domain}_clk_mux.u_mux]
  set cell [odb::dbInst_create $block $diode test_clock_diode_$domain]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch 1
  lassign [$mux getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Put a diode beside each load of every other input pad
# The pad cells' LEF gives their outputs no diffusion area, so the antenna check counts a pad's whole wire
# against its loads' gates, and the repair inserts no diode: a scan input's 824 um Metal5 wire to its buffer
# broke the ratio (255 against 200).
set pad_diodes 0
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad] || [string match u_pad_test_clk_* [$pad getName]]} {
    continue
  }
  set output [$pad findITerm p2c]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isPad]} {
      continue
    }
    incr pad_diodes
    set cell [odb::dbInst_create $block $diode pad_diode_$pad_diodes]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$cell findITerm A] connect $net
    $net setDoNotTouch $kept
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
puts "route: $pad_diodes diodes beside the loads of input pads"
global_connect
detailed_placement

# Route globally, repair on the routes' wires, then route again around the moved cells
global_route -congestion_report_file $build/reports/route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Keep 20% of each capacitance limit in hand
# The routed repair's own limit repair stopped the layout tool, so it is left out and these margins must
# hold through routing: the sign-off extraction read pins 4 to 7% over their limits at a margin of 10%.
repair_design -cap_margin 20
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
global_route -congestion_report_file $build/reports/route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage global_route [list "overflow [count_violations $build/reports/route.congestion.rpt]"]

# Stop here when only the global route is to be judged
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  save_stage global_route
  exit
}

# Protect gates against long wires, then fill the rows
repair_antennas -iterations 3
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage route [list "drc [count_violations $build/reports/route.drc.rpt]"]
save_stage route

# Write each corner's extracted wires for the clock check
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -corner [lsearch -exact {slow fast} $corner]
  write_spef $build/route.$corner.spef
}
