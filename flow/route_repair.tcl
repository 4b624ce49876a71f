# Repair of the routed chip on extracted wires

source flow/common.tcl
source flow/report.tcl

open_stage route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

flow_hook_routed_repair $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage route [list "drc [count_violations $build/reports/route.drc.rpt]"]
save_stage route

foreach corner {slow fast} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -corner [lsearch -exact {slow fast} $corner]
  write_spef $build/route.$corner.spef
}
