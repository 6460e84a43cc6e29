# Layout steps that the router in use offers beyond OpenROAD, called by name from flow/

# tracks on the die's grid after the platform's make_tracks
proc align_layout_tracks {} {
  align_tracks
}

# late registers by cause, for the run records
proc report_late_registers {file_name} {
  report_failing_paths -format tsv -slack_max 50 -max_count 100 -file $file_name
}
