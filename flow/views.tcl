# Hand-off views

set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set_thread_count $::env(THREADS)
read_db $::env(VIEWS_DB)

# Stop where a view was not written
proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path was not written"
  }
  puts "views: wrote $path ([file size $path] bytes)"
}

if {$step eq "lef"} {
  # Write the abstract
  # Every layer that the block uses, M1 to M7, is blocked over the whole outline, so the top
  # routes nothing across it.
  write_abstract_lef -bloat_occupied_layers $views_dir/l1d.lef
  check_written $views_dir/l1d.lef

} elseif {$step eq "parasitics"} {
  # Extract the routed layout
  # ASAP7 has one set of extraction rules, so the corners' SPEF files carry the same parasitics.
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Write one SPEF a corner
  foreach corner $::env(VIEWS_CORNERS) {
    write_spef $views_dir/l1d_$corner.spef
    check_written $views_dir/l1d_$corner.spef
  }

} elseif {$step eq "timing"} {
  set corner $::env(VIEWS_CORNER)

  # Read this corner alone
  # With several corners loaded, write_timing_model gives every view the slow corner's
  # clock-to-output, which hides hold misses at the top.
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_spef $views_dir/l1d_$corner.spef

  # Read the constraints with the trees built
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)

  # Write the timing model
  write_timing_model -library_name l1d_$corner -cell_name l1d $views_dir/l1d_$corner.lib
  check_written $views_dir/l1d_$corner.lib

} else {
  error "views: unknown step $step"
}
