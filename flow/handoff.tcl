# Hand-off views of the finished chip at one corner

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set out $build/handoff
file mkdir $out

open_stage finish
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -corner [lsearch -exact {slow fast} $corner]

# Write the corner's parasitics and timing model
write_spef $out/$top.$corner.spef
write_timing_model -corner $corner -library_name ${top}_$corner $out/$top.$corner.lib

# Write netlist, abstract and constraints once, with the slow corner
if {$corner eq "slow"} {
  write_verilog $out/$top.v
  write_abstract_lef $out/$top.lef
  write_sdc -map_hpins $out/$top.sdc
}
