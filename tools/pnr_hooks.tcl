# Commands of the layout tool's own, called from the flow's stages

# Move tracks into step with the rows
proc flow_hook_tracks {} {
  align_tracks
}

# Time as sign-off does, from the Liberty tables with the constraints' derates
# The layout tool's own aim read this design 15% slower than the sign-off timer, since it has clock gates.
proc flow_hook_constraints {} {
  set_signoff_aim -off
}

# Repair setup and hold on the routed design with extracted wires
proc flow_hook_routed_repair {rules} {
  repair_routed_timing -hold_margin 0.05 -skip_design -extract_args "-ext_model_file $rules"
}
