# Clock trees, then setup and hold repair against the built trees

source flow/common.tcl
source flow/report.tcl

open_stage place
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Build every tree at a fanout of 8 or less, the library's limit
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3

# Read the constraints again so port budgets follow the built trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

save_stage cts
