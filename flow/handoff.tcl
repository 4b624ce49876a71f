# Hand-off views of the finished chip at one corner

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set out $build/handoff
set work $build/handoff_work
file mkdir $out $work

# Open the final database with this corner's views alone
# A second corner in the session would mix its clock latency into this corner's model.
read_db $build/finish.odb
if {$corner eq "slow"} {
  set libs [list $stdcell_slow $io_slow {*}$::env(FLOW_SLOW_MACRO_LIBS)]
  set capacitance_scale 1.12
} else {
  set libs [list $stdcell_fast $io_fast {*}$::env(FLOW_FAST_MACRO_LIBS)]
  set capacitance_scale 0.88
}
foreach lib $libs {
  read_liberty $lib
}

# Take the board drive out of the constraints for the model
# The driving cell names the slow library, and its delay would be counted into every input arc.
set handle [open $::env(FLOW_SDC)]
set lines {}
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend lines $line
  }
}
close $handle
set model_sdc $work/model.sdc
set handle [open $model_sdc w]
puts $handle [join $lines \n]
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc
flow_hook_constraints

# Take the corner's SPEF from the sign-off-like extraction, with the pad nets added
# The sign-off-like extraction, written before this session, skips the net from each port through its pad
# cell to its bond pad, a special net of abutting pins with no routed wire. The layout tool's own extraction
# counts each of the bond pad's six stacked plates against the substrate and gave such a net 1.64 pF, so
# the nets are written from the bond pad's plates and the kit's layer capacitance instead.
set pad_table $work/pad_nets.$corner.txt
set handle [open $pad_table w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set pins {}
  set bond ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set bond $iterm
    } else {
      lappend pins $iterm
    }
  }
  if {$bond eq "" || [llength $pins] != 1} {
    error "handoff: port [$bterm getName] has [llength $pins] pad cell pins and [expr {$bond eq "" ? 0 : 1}] bond pad"
  }
  set pad [lindex $pins 0]

  # Measure the gap between the bond pad and its pad cell, in um
  set bond_box [[$bond getInst] getBBox]
  set pad_box [[$pad getInst] getBBox]
  set dx [expr {max(0, [$bond_box xMin] - [$pad_box xMax], [$pad_box xMin] - [$bond_box xMax])}]
  set dy [expr {max(0, [$bond_box yMin] - [$pad_box yMax], [$pad_box yMin] - [$bond_box yMax])}]
  set gap [expr {hypot($dx, $dy) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set wires [expr {[llength [$net getSWires]] + ([$net getWire] ne "NULL")}]
  puts $handle [join [list [$bterm getName] [$bterm getIoType] \
    [[$pad getInst] getName] [[[$pad getInst] getMaster] getName] [[$pad getMTerm] getName] [[$pad getMTerm] getIoType] \
    [[$bond getInst] getName] [[[$bond getInst] getMaster] getName] [[$bond getMTerm] getName] $gap $wires]]
}
close $handle

# Add the pad nets to the sign-off-like SPEF
puts [exec $python flow/handoff_spef.py $work/$top.$corner.spef $pad_table $out/$top.$corner.spef \
        $capacitance_scale $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $platform/lef/bondpad_70x70.lef]
read_spef $out/$top.$corner.spef

# Write the corner's timing model
write_timing_model -library_name ${top}_$corner $out/$top.$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write netlist and abstract once, from the slow session
if {$corner eq "slow"} {
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} $out/$top.v
  write_abstract_lef $out/$top.lef
}
puts "handoff: $corner corner written to $out"
