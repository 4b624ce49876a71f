# Scan flops, chains and the scan enable tree

array set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Clock muxes of the domains, as the core names them
array set scan_domain_mux {
  u_core_clk_mux core
  u_utmi_clk_mux utmi
  u_rx_clk_mux   net_rx
  u_tx_clk_mux   net_tx
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  return [[$inst findITerm $pin] getNet]
}

# Replace each flop by its scan twin under the same name
proc scan_swap {} {
  global scan_twin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [pad_net u_pad_scan_en p2c]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set old_name [$old_master getName]
    if {![info exists scan_twin($old_name)]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_twin($old_name)] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# Follow a clock pin back to its domain's mux
proc scan_domain {inst} {
  global scan_domain_mux
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none $inverted]
    }
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    foreach {mux domain} [array get scan_domain_mux] {
      if {[lsearch -exact [split $driver_name ./] $mux] >= 0} {
        return [list $domain $inverted]
      }
    }
    set master [[$driver_inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$driver_inst findITerm A] getNet]
      }
      sg13g2_buf_* {
        set net [[$driver_inst findITerm A] getNet]
      }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set net [[$driver_inst findITerm CLK] getNet]
      }
      default {
        return [list none $inverted]
      }
    }
  }
  return [list none $inverted]
}

# List the input pins on a net with their places, as JSON rows
proc net_input_loads {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend loads "\[[json_string [$inst getName]], \"[[$iterm getMTerm] getName]\", [expr {$x / double($dbu)}], [expr {$y / double($dbu)}]\]"
    }
  }
  return $loads
}

# Write each scan flop with its place and domain for the chain planner
proc scan_inventory {path} {
  global scan_twin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_masters {}
  foreach {plain scan} [array get scan_twin] {
    lappend scan_masters $scan
  }
  set items {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [scan_domain $inst] domain inverted
    lappend items "\[[json_string [$inst getName]], [expr {$x / double($dbu)}], [expr {$y / double($dbu)}], \"$domain\", $inverted\]"
  }
  set sce [net_input_loads [pad_net u_pad_scan_en p2c]]
  # List the loads of each reset after its test bypass
  set resets {}
  foreach domain [dict keys [reset_bypasses]] {
    set net [[[$block findInst [dict get [reset_bypasses] $domain]] findITerm X] getNet]
    set loads [net_input_loads $net]
    lappend resets "\"$domain\": \[[join $loads ,\n]\]"
    puts "scan: [llength $loads] loads on the $domain reset"
  }
  set file [open $path w]
  puts $file "{\"flops\": \[[join $items ,\n]\],"
  puts $file " \"scan_en_loads\": \[[join $sce ,\n]\],"
  puts $file " \"test_mode_loads\": \[[join [net_input_loads [pad_net u_pad_test_mode p2c]] ,\n]\],"
  puts $file " \"reset_loads\": {[join $resets ,\n]}}"
  close $file
  puts "scan: [llength $items] scan flops, [llength $sce] scan enable loads listed"
}

# Connect the scan data input of a flop to a net, or to the Q of another flop
proc scan_from_net {load net} {
  set inst [[ord::get_db_block] findInst $load]
  [$inst findITerm SCD] connect $net
}

proc scan_from_flop {load driver} {
  set block [ord::get_db_block]
  set driver_inst [$block findInst $driver]
  set q [$driver_inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${driver}_scan_q"]
    $q connect $net
  }
  scan_from_net $load $net
}

# Drive a scan output pad from the last flop of its chain
proc scan_to_pad {pad driver} {
  set block [ord::get_db_block]
  set c2p [[$block findInst $pad] findITerm c2p]
  set old_net [$c2p getNet]
  $c2p disconnect
  set driver_inst [$block findInst $driver]
  set q [$driver_inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${driver}_scan_q"]
    $q connect $net
  }
  $c2p connect $net

  # Remove the tie cell that held the pad low, if nothing else reads it
  if {$old_net ne "NULL"} {
    set readers 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# Add one buffer of a scan enable or reset tree and move its loads onto it
proc tree_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  foreach {inst pin} $loads {
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Test bypass mux of each reset: the four domains' and the proxy's restart
proc reset_bypasses {} {
  return {
    core  u_core.u_core_rst_sync.u_bypass
    utmi  u_core.u_utmi_rst_sync.u_bypass
    rx    u_core.u_rx_rst_sync.u_bypass
    tx    u_core.u_tx_rst_sync.u_bypass
    proxy u_core.u_engine.u_restart_bypass
  }
}

# Drive the top of a reset tree from its bypass mux
proc reset_tree_root {domain buffers} {
  set block [ord::get_db_block]
  set net [[[$block findInst [dict get [reset_bypasses] $domain]] findITerm X] getNet]
  foreach name $buffers {
    [[$block findInst $name] findITerm A] connect $net
  }
}

# Drive the top of a scan enable or test mode tree from its input pad
proc pad_tree_root {pad buffers} {
  set block [ord::get_db_block]
  set net [pad_net $pad p2c]
  foreach name $buffers {
    [[$block findInst $name] findITerm A] connect $net
  }
}
