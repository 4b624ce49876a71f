# Placement: chains by location, then timing-driven placement

source flow/common.tcl
source flow/scan.tcl
source flow/report.tcl

open_stage pdn
read_constraints
set_routing_layers -signal Metal2-Metal5

# Place once to learn where the flops sit
global_placement -density 0.6

# Stitch the chains and build the scan enable, test mode and reset trees from those places
scan_inventory $build/place.scan.json
puts [exec $python flow/chains.py $build/place.scan.json $build/place.chains.tcl $build/place.chains.json]
source $build/place.chains.tcl
protect_trees
global_connect

# Place again with timing, both corners loaded
global_placement -density 0.6 -timing_driven -routability_driven
estimate_parasitics -placement
protect_test_clocks
repair_design
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place

save_stage place
