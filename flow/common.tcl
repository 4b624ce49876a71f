# Set-up shared by the layout stages

set top      $::env(FLOW_TOP)
set build    $::env(FLOW_BUILD)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_PLATFORM)
set python   $::env(FLOW_PYTHON)

set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_HOOKS)

set stdcell_slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set io_slow      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set io_fast      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

proc read_corners {} {
  global stdcell_slow stdcell_fast io_slow io_fast
  define_corners slow fast
  read_liberty -corner slow $stdcell_slow
  read_liberty -corner slow $io_slow
  foreach lib $::env(FLOW_SLOW_MACRO_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $stdcell_fast
  read_liberty -corner fast $io_fast
  foreach lib $::env(FLOW_FAST_MACRO_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Open the synthesized netlist with every view
proc open_netlist {} {
  global kit platform top
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  read_corners
  read_verilog $::env(FLOW_NETLIST)
  link_design $top
}

# Open the database of an earlier stage
proc open_stage {name} {
  global build
  read_db $build/$name.odb
  read_corners
}

# Read constraints and wire values
proc read_constraints {} {
  global platform
  read_sdc $::env(FLOW_SDC)

  # Free scan enable in layout, so the chains' shift paths get hold repair too
  unset_case_analysis [get_ports scan_en]

  source $platform/setRC.tcl
  flow_hook_constraints
  set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dllr* sg13g2_dlh*}
}

# Connect supply pins of cells, memories, the PHY and the pads
proc supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

# Write the database with a DEF and a netlist beside it
proc save_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  write_def $build/$name.def
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} $build/$name.v
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

# Report setup and hold per clock at both corners
proc report_stage {name} {
  global build
  set report $build/reports/$name.timing.rpt
  report_worst_slack -max -digits 3 > $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -digits 3 >> $report
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    puts "$name: clock $clock_name"
  }
}

# Find the pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Keep repair off the transmit lanes, from their output pads back to the launching flops
# With both corners loaded the forwarded clock's latency mixes them, so hold repair read misses on
# the lanes that the fast corner alone does not have, and its delay cells then broke their setup.
proc protect_transmit_lanes {} {
  set block [ord::get_db_block]
  set pads {u_pad_net_tx_en u_pad_net_tx_er}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pads u_pad_net_txd_$bit
  }
  set count 0
  foreach pad $pads {
    set net [[[$block findInst $pad] findITerm c2p] getNet]
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr count
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "transmit lanes: $count nets kept from repair"
}

# Keep repair off each test clock's net from its pad to the clock mux
# Under case analysis these nets are no clocks to the repair, which strung weak inverters along them
# and cost the forwarded clock's shift-mode bound 2 ns; the pad drives the one mux pin well alone.
proc protect_test_clocks {} {
  set block [ord::get_db_block]
  foreach domain {core utmi rx tx} {
    [[[$block findInst u_pad_test_clk_$domain] findITerm p2c] getNet] setDoNotTouch 1
  }
}

# Keep placement and repair from rebuilding the reset and test mode trees
# Timing-driven placement took the hand-built trees apart, and repair then strung the reset loads on
# chains of the smallest buffers, whose slew broke the reset pins' limit.
proc protect_trees {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(reset|test_mode)_tree_} [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
      incr count
    }
  }
  puts "trees: $count buffers and their nets kept from placement and repair"
}
