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

# Take the corner's SPEF from the sign-off-like extraction, with the port nets from the flow's own
# The sign-off-like extraction, written before this session, skips the net from each port through its pad
# cell to its bond pad, a special net of abutting pins with no routed wire. The flow's rules extract those
# nets, which are added under the corner's capacitance unit like the rest. The netlist leaves the bond pads
# out, so their pins become inner nodes of the pad nets, or a reader of both would drop those nets' wires.
# Keep this extraction after the Liberty is read: without it the layout tool gave each pad net 0.02 pF in
# place of 1.64 pF on the same layout.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/$top.flow.spef
puts [exec $python flow/handoff_spef.py $work/$top.$corner.spef $work/$top.flow.spef $out/$top.$corner.spef \
        $capacitance_scale bondpad_70x70]
file delete $work/$top.flow.spef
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
