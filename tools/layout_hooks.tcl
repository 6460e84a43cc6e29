# Layout steps that the router in use offers beyond OpenROAD, called by name from flow/

# tracks on the die's grid after the platform's make_tracks
proc align_layout_tracks {} {
  align_tracks
}

# late registers by cause, for the run records
proc report_late_registers {file_name} {
  report_failing_paths -format tsv -slack_max 50 -max_count 100 -file $file_name
}

# layer range that the routers keep a net to
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}


# whether the global router reports every overflowing edge as still having free tracks
proc overflow_within_tracks {messages} {
  regexp {GRT-9010\].*all have free tracks} $messages
}

# The tree builder spends skew on setup unless a limit bounds it.
proc clock_tree_options {max_skew} {
  list -max_skew $max_skew
}

# Hold repair pads ends that meet the margin narrowly unless told not to. The padding took about
# 1,700 of the 2,100 hold cells of release 1.1, and only ends under the margin are repaired now.
proc hold_repair_options {} {
  list -hold_missed_only
}

# tied inputs of a gate timed one at a time, as in sign-off
proc time_tied_inputs_apart {} {
  set_joint_inputs 0
}

# Setup repair with a margin sizes every cell together, on paths that met as well, unless it is cut
# to the steps that change a few cells at a time.
proc setup_repair_options {setup_margin few_cells} {
  set options {}
  if {$setup_margin > 0} {
    lappend options -setup_margin $setup_margin
  }
  if {$few_cells} {
    lappend options -few_cells
  }
  return $options
}
