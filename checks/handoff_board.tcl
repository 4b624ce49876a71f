# Flat timing of the hand-off views under the board drive

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set report $::env(HANDOFF_REPORT)
set top $::env(FLOW_TOP)
set sdc $::env(FLOW_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0
set lines {}

# Board drive of the sign-off configuration
set board_driver sg13g2_buf_4
set board_load_ff 5000

proc check {ok text} {
  global failures lines
  if {$ok} {
    set line "  ok    $text"
  } else {
    set line "  FAIL  $text"
    incr failures
  }
  puts $line
  lappend lines $line
}

proc note {text} {
  global lines
  puts $text
  lappend lines $text
}

proc finish {} {
  global corner failures lines report
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  puts "handoff board: $corner done, $failures failed, report $report"
  exit [expr {$failures > 0}]
}

proc captured {command} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {$status} {
    append text "\nERROR $message"
  }
  return $text
}

proc signed {slack} {
  return [format %+.3f $slack]
}

# List the views of this corner
if {$corner eq "slow"} {
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib {*}$::env(FLOW_SLOW_MACRO_LIBS)]
} else {
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib {*}$::env(FLOW_FAST_MACRO_LIBS)]
}
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $kit/sg13g2_io/lef/sg13g2_io.lef $::env(FLOW_PLATFORM)/lef/bondpad_70x70.lef {*}$::env(FLOW_MACRO_LEFS)]
set netlist $views/$top.v
set spef $views/$top.$corner.spef

note "Flat timing of $top at the $corner corner under the board drive"
note "  netlist      $netlist"
note "  parasitics   $spef"
note "  constraints  $sdc, propagated clocks"
foreach lib $libs {
  note "  liberty      $lib"
}
set missing {}
foreach path [list $netlist $spef $sdc {*}$libs {*}$lefs] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
check [expr {[llength $missing] == 0}] "[expr {[llength $libs] + [llength $lefs] + 3}] input files present[expr {[llength $missing] ? ", missing: [join $missing {, }]" : ""}]"
if {[llength $missing] > 0} {
  finish
}

# Read the design at this corner alone
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Find the ports whose nets the SPEF leaves wholly or partly unannotated
# The annotation report names each net by its driver, which for an output port is the pad cell's pin.
set text [captured {report_parasitic_annotation -report_unannotated}]
set names {}
foreach line [split $text \n] {
  lappend names [string trim $line]
}
set unannotated {}
foreach port [get_ports *] {
  set drivers [list [get_name $port]]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]] -filter "direction != input"] {
    lappend drivers [get_full_name $pin]
  }
  foreach driver $drivers {
    if {[lsearch -exact $names $driver] >= 0} {
      lappend unannotated [get_name $port]
      break
    }
  }
}
check [expr {[llength $unannotated] == 0}] "$top.$corner.spef annotates the nets of all [llength [get_ports *]] ports in full[expr {[llength $unannotated] ? ", but not those of [llength $unannotated]: [join [lrange $unannotated 0 9] {, }]" : ""}]"

# Confirm the board drive that the SDC applied
# The SDC is written back in fF, so the load compares with the sign-off configuration's figure.
set_cmd_units -capacitance fF
set applied [file rootname $report].sdc
write_sdc $applied
set handle [open $applied]
set driven {}
set loaded {}
foreach line [split [read $handle] \n] {
  if {[regexp "^set_driving_cell -lib_cell $board_driver .*\\\[get_ports \\{(\[^\}\]+)\\}\\\]" $line -> name]} {
    lappend driven $name
  }
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $line -> load name] && abs($load - $board_load_ff) < 0.5} {
    lappend loaded $name
  }
}
close $handle
set undriven {}
foreach port [get_ports -filter "direction == input" *] {
  if {[lsearch -exact $driven [get_name $port]] < 0} {
    lappend undriven [get_name $port]
  }
}
set unloaded {}
foreach port [get_ports -filter "direction == output" *] {
  if {[lsearch -exact $loaded [get_name $port]] < 0} {
    lappend unloaded [get_name $port]
  }
}
check [expr {[llength $undriven] == 0}] "[llength $driven] inputs driven by $board_driver[expr {[llength $undriven] ? ", not [join $undriven {, }]" : ""}]"
check [expr {[llength $unloaded] == 0}] "[llength $loaded] outputs loaded with $board_load_ff fF[expr {[llength $unloaded] ? ", not [join $unloaded {, }]" : ""}]"

# Take the worst path of every group at each check
note ""
note [format "  %-6s %-12s %9s  %s" check group "slack ns" endpoint]
foreach {check delay} {setup max hold min} {
  set text [captured [list report_checks -path_delay $delay -group_path_count 1 -format end -digits 3]]
  set group ""
  set groups 0
  foreach line [split $text \n] {
    if {[regexp {^\S+/\S+ group (.+)$} $line -> name]} {
      set group $name
    } elseif {$group ne "" && [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      note [format "  %-6s %-12s %9s  %s" $check $group [signed $slack] $endpoint]
      puts "handoff board: $corner $check $group [signed $slack] ns at $endpoint"
      if {$slack < 0} {
        check 0 "$check of $group [signed $slack] ns at $endpoint"
      }
      set group ""
      incr groups
    }
  }
  if {$groups == 0} {
    check 0 "$check timed no path"
  }
}

# Take the worst paths from the input ports and to the output ports
note ""
note [format "  %-6s %-7s %9s  %s" check ports "slack ns" path]
foreach {check delay} {setup max hold min} {
  foreach {side option ports} [list inputs -from [all_inputs] outputs -to [all_outputs]] {
    set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      check 0 "$check timed no path of the $side"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    note [format "  %-6s %-7s %9s  %s to %s" $check $side [signed $slack] $from $to]
    puts "handoff board: $corner $check $side [signed $slack] ns from $from to $to"
    if {$slack < 0} {
      check 0 "$check of the $side [signed $slack] ns from $from to $to"
    }
  }
}

finish
