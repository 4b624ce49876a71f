# Read-back check of the hand-off views

set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set top $::env(FLOW_TOP)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Allowed difference of a model's port slack from flat timing without common-path credit (ns)
set optimism 0.02
set pessimism 0.02
set failures 0
file mkdir $work

proc check {ok text} {
  global failures
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global step failures
  puts "handoff check $step: $failures failed"
  exit [expr {$failures > 0}]
}

proc corner_libs {corner} {
  global kit
  if {$corner eq "slow"} {
    return [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib {*}$::env(FLOW_SLOW_MACRO_LIBS)]
  }
  return [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib {*}$::env(FLOW_FAST_MACRO_LIBS)]
}

# Read the kit's and the macros' LEF, then the corner's Liberty with the hand-off netlist
proc read_lefs {} {
  global kit
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $::env(FLOW_PLATFORM)/lef/bondpad_70x70.lef
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_netlist {corner} {
  global views top
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $views/$top.v
  link_design $top
}

# Run a Tcl command and return what the tools reported while it ran
proc captured {command} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {$status} {
    append text "\nERROR $message"
  }
  return $text
}

# Write the functional constraints without board drive, as the timing models were made
proc model_sdc {} {
  global views top work
  set handle [open $views/$top.func.sdc]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines $line
    }
  }
  close $handle
  set path $work/func.model.sdc
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  return $path
}

# Ports whose timing the models carry, with the checks compared for each
proc compared_ports {} {
  set ports {}
  foreach port [get_ports {net_rxd[*] net_rx_dv net_rx_er}] {
    lappend ports [get_name $port] from
  }
  foreach port [get_ports {net_txd[*] net_tx_en net_tx_er}] {
    lappend ports [get_name $port] to
  }
  return $ports
}

proc port_slacks {} {
  set figures {}
  foreach {name side} [compared_ports] {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -$side [get_ports $name] -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend figures [list $name $kind ""]
      } else {
        lappend figures [list $name $kind [get_property [lindex $paths 0] slack]]
      }
    }
  }
  return $figures
}

# Find the ports whose nets the SPEF leaves wholly or partly unannotated
proc unannotated_ports {} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set names {}
  foreach line [split $text \n] {
    lappend names [string trim $line]
  }
  # The report names each net by its driver, which for an output port is the pad cell's pin
  set missing {}
  foreach port [get_ports *] {
    set drivers [list [get_name $port]]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]] -filter "direction != input"] {
      lappend drivers [get_full_name $pin]
    }
    foreach driver $drivers {
      if {[lsearch -exact $names $driver] >= 0} {
        lappend missing [get_name $port]
        break
      }
    }
  }
  return $missing
}

# Views: the abstract against the netlist and the layout
if {$step eq "views"} {
  foreach name [list $top.gds $top.lef $top.v $top.slow.lib $top.fast.lib $top.slow.spef $top.fast.spef \
                  $top.func.sdc $top.shift.sdc] {
    check [file exists $views/$name] "$name present"
  }
  read_lefs
  set text [captured {read_lef $views/$top.lef}]
  check [expr {![regexp {ERROR} $text]}] "abstract $views/$top.lef reads"
  set abstract ""
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $top]
    if {$master ne "NULL"} {
      set abstract $master
    }
  }
  if {$abstract eq ""} {
    check 0 "abstract holds a macro named $top"
    finish
  }
  set text [captured {read_netlist slow}]
  check [expr {![regexp {ERROR} $text]}] "netlist $views/$top.v links with the kit's and the macros' LEF and Liberty"
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    finish
  }

  # Compare the abstract's pins with the netlist's ports
  set pins {}
  set supplies {}
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  puts "  info  supply pins of the abstract, which the netlist has no ports for: [join [lsort $supplies] {, }]"
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  set missing {}
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
      lappend missing "$name ([dict get $ports $name] in the netlist, [dict get $pins $name] in the abstract)"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend missing "$name (abstract only)"
    }
  }
  check [expr {[llength $missing] == 0}] "[dict size $ports] netlist ports and [dict size $pins] abstract signal pins agree in name and direction[expr {[llength $missing] ? ": [join [lrange $missing 0 9] {, }]" : ""}]"

  # Compare the abstract's size with the layout's die
  set def $::env(HANDOFF_DEF)
  set handle [open $def]
  set die ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set def_units $units
    }
    if {[regexp {^COMPONENTS} $line]} {
      break
    }
  }
  set def_masters {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
      dict incr def_masters $master
    }
  }
  close $handle
  set width [expr {[$abstract getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set height [expr {[$abstract getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  lassign $die x0 y0 x1 y1
  set die_width [expr {($x1 - $x0) / double($def_units)}]
  set die_height [expr {($y1 - $y0) / double($def_units)}]
  check [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "abstract %.3f x %.3f um, die of the layout %.3f x %.3f um" $width $height $die_width $die_height]

  # Count instances of each master in the netlist and in the layout
  set net_masters {}
  foreach inst [$block getInsts] {
    dict incr net_masters [[$inst getMaster] getName]
  }
  set differ {}
  set compared 0
  foreach master [lsort [dict keys $net_masters]] {
    set count [dict get $net_masters $master]
    set placed [expr {[dict exists $def_masters $master] ? [dict get $def_masters $master] : 0}]
    incr compared $count
    if {$count != $placed} {
      lappend differ "$master $count against $placed"
    }
  }
  check [expr {[llength $differ] == 0}] "$compared netlist instances match the layout's by master[expr {[llength $differ] ? ": [join [lrange $differ 0 9] {, }]" : ""}]"
  set physical 0
  dict for {master count} $def_masters {
    if {![dict exists $net_masters $master]} {
      incr physical $count
    }
  }
  puts "  info  $physical layout instances of masters the netlist leaves out (fill, decap, bond pads, pad fill, corners)"
  finish
}

# Constraints: each mode applied to the hand-off netlist
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_lefs
  read_netlist slow
  set ::clock_tree_built 1
  set text [captured [list read_sdc $views/$top.$mode.sdc]]
  set unmatched {}
  foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR} $line] && [regexp -nocase {not found|no match|cannot find|unknown} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  check [expr {![regexp {\nERROR} "\n$text"]}] "$top.$mode.sdc reads without error"
  check [expr {[llength $unmatched] == 0}] "$top.$mode.sdc names no missing object[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 4] {; }]" : ""}]"
  set clocks [llength [get_clocks *]]
  check [expr {$clocks > 0}] "$top.$mode.sdc defines $clocks clocks"
  finish
}

# Flat timing of the netlist with the corner's SPEF, written for the model step
if {$step eq "flat"} {
  set corner $::env(HANDOFF_CORNER)
  read_lefs
  read_netlist $corner
  set ::clock_tree_built 1
  read_sdc [model_sdc]
  read_spef $views/$top.$corner.spef
  set missing [unannotated_ports]
  check [expr {[llength $missing] == 0}] "$top.$corner.spef annotates the nets of all [llength [get_ports *]] ports in full[expr {[llength $missing] ? ", but not those of [llength $missing]: [join [lrange $missing 0 9] {, }]" : ""}]"

  # Read the capacitance unit
  set handle [open $views/$top.$corner.spef]
  set unit ""
  while {[gets $handle line] >= 0 && $unit eq ""} {
    regexp {^\*C_UNIT ([0-9.]+) PF} $line -> unit
  }
  close $handle

  # Sum the bond pad's plates by layer
  set plates {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach mpin [[[[ord::get_db] findMaster bondpad_70x70] findMTerm pad] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set width [expr {[$box getDX] / double($dbu)}]
      set height [expr {[$box getDY] / double($dbu)}]
      set level [$layer getRoutingLevel]
      if {![dict exists $plates $level]} {
        dict set plates $level 0.0
      }
      dict set plates $level [expr {[dict get $plates $level] + $width * $height * [$layer getCapacitance] \
        + 2 * ($width + $height) * [$layer getEdgeCapacitance]}]
    }
  }
  if {$unit eq "" || [dict size $plates] == 0} {
    check 0 "$top.$corner.spef has a capacitance unit in pF and bondpad_70x70 has plates"
    finish
  }

  # Hold each port's wire capacitance between the bond pad's lowest plate alone and all its plates apart
  # A conductor's capacitance grows with the conductor and is at most the sum of its parts', so these bound
  # the bond pad whatever the fringe of its stack. Both take the SPEF's capacitance unit.
  set lower [expr {$unit * [dict get $plates [lindex [lsort -integer [dict keys $plates]] 0]]}]
  set upper [expr {$unit * [tcl::mathop::+ {*}[dict values $plates]]}]
  set outside {}
  foreach port [get_ports *] {
    set text [captured [list report_net -digits 4 [get_name $port]]]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> least most]} {
      lappend outside "[get_name $port] none"
      continue
    }
    if {$most eq ""} {
      set most $least
    }
    if {$least < $lower || $most > $upper} {
      lappend outside "[get_name $port] [expr {$least == $most ? $least : "$least-$most"}]"
    }
  }
  check [expr {[llength $outside] == 0}] [format "wire capacitance of all %d port nets within %.4f to %.4f pF%s" \
    [llength [get_ports *]] $lower $upper [expr {[llength $outside] ? ", but not of [llength $outside]: [join [lrange $outside 0 4] {, }]" : ""}]]

  # Time each port with common-path credit and again without it
  # A model has no clock path inside to share, so it can only match flat timing without the credit.
  # The credit is written beside each slack, so that the model step can state it.
  set credited [port_slacks]
  set ::sta_crpr_enabled 0
  set plain [port_slacks]
  set ::sta_crpr_enabled 1
  set handle [open $work/flat.$corner.txt w]
  foreach with $credited without $plain {
    lassign $with name kind slack
    set credit ""
    if {$slack ne "" && [lindex $without 2] ne ""} {
      set credit [format %.4f [expr {$slack - [lindex $without 2]}]]
    }
    puts $handle [list $name $kind $slack $credit]
  }
  close $handle
  puts "handoff check: flat port slacks at $corner written to $work/flat.$corner.txt"
  finish
}

# Model: the corner's Liberty in a wrapper, against the flat figures
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $views/$top.lef
  set text [captured [list read_liberty $views/$top.$corner.lib]]
  check [expr {![regexp {ERROR} $text]}] "$top.$corner.lib reads"
  set cell [get_lib_cells -quiet */$top]
  if {$cell eq ""} {
    check 0 "$top.$corner.lib holds a cell named $top"
    finish
  }

  # Wrap the model cell in a top of the same ports
  set names {}
  foreach pin [get_lib_pins */$top/*] {
    set name [get_name $pin]
    if {[regexp {^([^\[]+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      if {[lsearch -exact $names $bus] < 0} {
        lappend names $bus
        dict set directions $bus [get_property $pin direction]
      }
    } else {
      lappend names $name
      dict set directions $name [get_property $pin direction]
    }
  }
  set handle [open $work/model.$corner.v w]
  puts $handle "module ${top}_model ([join $names {, }]);"
  foreach name $names {
    set range ""
    if {[info exists buses] && [dict exists $buses $name]} {
      set bits [lsort -integer [dict get $buses $name]]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    set direction [dict get $directions $name]
    if {$direction eq "bidirect"} {
      set direction inout
    }
    puts $handle "  $direction $range$name;"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $handle "  $top u_chip ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $work/model.$corner.v
  link_design ${top}_model

  # Apply the functional constraints that name ports, and list those that name the chip's inside
  set ::clock_tree_built 1
  set handle [open [model_sdc]]
  set command ""
  foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
      set text [captured $command]
      if {[regexp {ERROR|WARNING} $text]} {
        puts "  info  names the chip's inside, so applied in part or not at all: [string trim [lindex [split [string trim $command] \n] 0]]"
      }
    }
    set command ""
  }
  close $handle

  # Compare each port's setup and hold slack with flat timing
  set handle [open $work/flat.$corner.txt]
  set flat {}
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name kind slack credit
    dict set flat "$name $kind" [list $slack $credit]
  }
  close $handle
  set worst 0.0
  set largest_credit 0.0
  set compared 0
  foreach figure [port_slacks] {
    lassign $figure name kind slack
    lassign [dict get $flat "$name $kind"] reference credit
    if {$reference eq "" || $credit eq "" || $slack eq ""} {
      check 0 "$name $kind: flat [expr {$reference eq "" ? "none" : $reference}], model [expr {$slack eq "" ? "none" : $slack}]"
      continue
    }
    set difference [expr {$slack - ($reference - $credit)}]
    set within [expr {$difference <= $optimism && $difference >= -$pessimism}]
    puts [format "  %-5s %-12s %-5s flat %7.3f  credit %6.3f  model %7.3f  difference %+.3f ns" \
      [expr {$within ? "ok" : "FAIL"}] $name $kind $reference $credit $slack $difference]
    if {!$within} {
      incr failures
    }
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {$credit > $largest_credit} {
      set largest_credit $credit
    }
    incr compared
  }
  if {$compared == 0} {
    check 0 "no port slack compared at $corner"
  }
  puts [format "  info  %d port slacks at %s compared against flat timing less its common-path credit (at most %.3f ns)" \
    $compared $corner $largest_credit]
  puts [format "  info  largest difference %+.3f ns, allowed %+.2f to %+.2f" $worst -$pessimism $optimism]
  finish
}

puts "handoff check: unknown step $step"
exit 1
