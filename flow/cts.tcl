# Clock trees, memory clock taps, then setup and hold repair against the built trees

source flow/common.tcl
source flow/report.tcl

open_stage place
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Build every tree at a fanout of 8 or less, the library's limit
# Clock muxes and gates are not copied, so each domain keeps the one mux that the constraints and checks follow.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.2 -no_gate_clones

# Read the constraints again so port budgets follow the built trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

# Find the flop that drives a net, through buffers and inverters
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
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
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

# Hang each memory clock pin on the tree of its own output flops, a set time earlier
# The tree builder gives memories a tree of their own that runs about 2 ns ahead of the flops,
# which costs the memory inputs their setup time. On the core clock an early tap of 0.3 ns buys
# read time and input hold inside the 0.6 ns skew target; the slower clocks need no read time,
# so their memories take the flops' own arrival and keep their trees within 0.5 ns.
proc memory_clock_taps {core_early} {
  set block [ord::get_db_block]
  set moved 0
  set taps_added 0
  set memories {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend memories $inst
    }
  }
  foreach inst $memories {
    foreach port {A B} {
      set clock [$inst findITerm ${port}_CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }

      # Find the flops that take this port's data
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
      # Take the flops that launch a write-only port's address and enable instead
      if {[llength $flops] == 0} {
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
      }
      if {[llength $flops] == 0} {
        puts "clock taps: [$inst getName] ${port}_CLK has no flops at its pins"
        continue
      }
      set early 0.0
      foreach flop_clock [get_property [sta::db_to_sta_pin [lindex $flops 0]] clocks] {
        if {[get_name $flop_clock] eq "core"} {
          set early $core_early
        }
      }
      set total 0.0
      foreach pin $flops {
        set total [expr {$total + [clock_arrival $pin]}]
      }
      set target [expr {$total / [llength $flops] - $early}]

      # Walk up from the first flop's leaf net to the latest net that is early enough
      set net [[lindex $flops 0] getNet]
      set chosen NULL
      set ideal NULL
      while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        if {[clock_arrival $driver] <= $target} {
          if {$ideal eq "NULL"} {
            set ideal $net
          }
          if {[net_loads $net] < 8} {
            set chosen $net
            break
          }
        }
        set buffer [$driver getInst]
        if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
          break
        }
        set net [[$buffer findITerm A] getNet]
      }

      # Where that net is full, copy its driver from the net above, so the tap keeps its time
      if {$ideal ne "NULL" && $chosen ne $ideal} {
        set driver_cell [[net_driver $ideal] getInst]
        set parent [[$driver_cell findITerm A] getNet]
        if {$parent ne "NULL" && [net_loads $parent] < 8} {
          incr taps_added
          set name "memory_clock_tap_$taps_added"
          set tap [odb::dbInst_create $block [$driver_cell getMaster] $name]
          set chosen [odb::dbNet_create $block "${name}_net"]
          [$tap findITerm A] connect $parent
          [$tap findITerm X] connect $chosen
          set pin_box [$clock getBBox]
          $tap setLocation [$pin_box xMin] [$pin_box yMin]
          $tap setPlacementStatus PLACED
        }
      }
      if {$chosen eq "NULL"} {
        puts "clock taps: [$inst getName] ${port}_CLK keeps its tree, no net with room is early enough"
        continue
      }
      set old [$clock getNet]
      $clock disconnect
      $clock connect $chosen
      prune_tree $old
      incr moved
      puts [format "clock taps: %s %s_CLK on %s, flops at %.3f ns, tap at %.3f ns" \
              [$inst getName] $port [$chosen getName] [expr {$target + $early}] [clock_arrival $clock]]
    }
  }
  puts "clock taps: $moved memory clock pins moved, $taps_added tap buffers added"
}

memory_clock_taps 0.30
detailed_placement
estimate_parasitics -placement

protect_transmit_lanes
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

save_stage cts
