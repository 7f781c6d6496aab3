# Bulk hold repair

# Insert delay cells ahead of the endpoints that miss hold, one round at a time
# repair_timing -hold mends one endpoint for each timing update, which takes hours at the 8,000
# endpoints that scan links and the macros' inputs bring. A round here adds one delay cell
# before every endpoint under the margin whose setup slack can carry it, then times again.
proc insert_hold_delays {cell margin setup_reserve rounds {parasitics placement}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$parasitics
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200000 \
                 -endpoint_path_count 1]
    # Read every endpoint, then its setup slack, before the first insertion changes the graph
    # A setup query searches again and frees the paths, so no path is read after one.
    set pins {}
    foreach path $paths {
      lappend pins [get_property $path endpoint]
    }
    set path_count [llength $paths]
    unset paths
    set endpoints {}
    foreach pin $pins {
      if {![$pin is_top_level_port]} {
        lappend endpoints $pin [get_property $pin slack_max]
      }
    }
    set inserted 0
    set skipped 0
    foreach {pin setup_slack} $endpoints {
      if {$setup_slack < $setup_reserve} {
        incr skipped
        continue
      }
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name hold_delay_${round}_$inserted -net_name hold_net_${round}_$inserted
    }
    puts "hold round $round: $path_count endpoints under $margin ps, $inserted delay cells added,\
      $skipped left for lack of setup slack"
    if {$inserted == 0} {
      break
    }
  }
}
