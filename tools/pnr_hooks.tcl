# Commands of the layout tool's own, called from the flow's stages

# Move tracks into step with the rows
proc flow_hook_tracks {} {
  align_tracks
}

# Have timing and repairs foretell sign-off
proc flow_hook_constraints {} {
  set_signoff_aim
}
