# Post-route repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_delays.tcl]
set eco_dir $back_dir/eco
file mkdir $eco_dir

# List the pins over the slew limit at one corner, and keep the report
proc slew_pins {corner report} {
  report_check_types -max_slew -violators -corner $corner > $report
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} \
                        [exec cat $report]] {
    lappend pins $pin
  }
  return $pins
}

proc failing_endpoints {corner side} {
  return [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1]]
}

# Report slew, setup and hold at both corners
proc report_eco {name} {
  foreach corner {slow fast} {
    set report $::back_dir/reports/${name}_$corner
    set slew [llength [slew_pins $corner ${report}_slew.rpt]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout net} -digits 1 > ${report}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout net} -digits 1 > ${report}_hold.rpt
    puts [format "%s %s: %d pins over the slew limit, setup WNS %.1f ps (%d endpoints), hold WNS %.1f ps\
      (%d endpoints)" $name $corner $slew [sta::worst_slack -corner $corner -max] \
      [failing_endpoints $corner max] [sta::worst_slack -corner $corner -min] [failing_endpoints $corner min]]
  }
}

# The layout of a cell's master: its name without the threshold-voltage flavor
# The L, R and SL flavors of an ASAP7 cell differ only in their implant layers (the three cell
# LEFs were compared master by master), so a swap between them keeps every pin and obstruction,
# and the wires of its nets stay valid.
proc layout_master {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc placed_as {inst} {
  return [list [layout_master $inst] [$inst getOrigin] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record every cell's master and place, and the pins of every net
proc record_layout {} {
  set block [ord::get_db_block]
  set ::placed {}
  foreach inst [$block getInsts] {
    dict set ::placed [$inst getName] [placed_as $inst]
  }
  set ::connected {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::connected [$net getName] [net_pins $net]
    }
  }
}

# Repair slew and capacitance with the scan-enable tree released
# Without a parasitics source repair_design times changed nets without wires (EST-0027), and
# with the routing source it stops on nets whose stored guides miss pins (RSZ-0074). Changed
# nets are therefore estimated from placement, and every other net keeps its extracted
# parasitics. The first round's new route left nine pins up to 52 ps over the 320 ps limit with a
# 10% margin alone, so the limit is also held 10% lower in this session.
proc repair_slew {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*}
  set_max_fanout 40 [current_design]
  set_max_transition 288 [current_design]
  est::set_parasitics_src placement
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: design rules repaired"
}

# Buffer each net still over the slew limit
# These nets are routed well beyond their Steiner length, so repair_design judges them within
# the limit. A buffer at the driver leaves a long wire behind it: a 125 um wire from a BUFx4 still
# read 416 ps. Where the loads' center lies more than 50 um from the driver, the buffer goes
# halfway there. A net driven from a port is left to repair_design.
# The buffer is a BUFx12f: in run closure-10 a BUFx4 that the last round put halfway along a net
# to sixteen write-data pins of two macros still drove them with 394.6 ps of slew at SS, and two
# BUFx4 on the net of input l2_fill_data[214] took 94 and 105 ps of its setup path.
proc buffer_slew_nets {report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffered {}
  foreach pin [slew_pins slow $report] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getSigType] eq "CLOCK" || [dict exists $buffered [$net getName]]} {
      continue
    }
    set found 0
    set loads 0
    set load_x 0.0
    set load_y 0.0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] placed x y
      if {[$iterm isOutputSignal]} {
        lassign [list $placed $x $y] found driver_x driver_y
      } elseif {$placed} {
        incr loads
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
      }
    }
    if {!$found || $loads == 0} {
      continue
    }
    set x $driver_x
    set y $driver_y
    set center_x [expr {$load_x / $loads}]
    set center_y [expr {$load_y / $loads}]
    if {abs($center_x - $driver_x) + abs($center_y - $driver_y) > 50 * $dbu} {
      set x [expr {($driver_x + $center_x) / 2}]
      set y [expr {($driver_y + $center_y) / 2}]
    }
    dict set buffered [$net getName] 1
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
  }
  puts "eco: [dict size $buffered] nets buffered"
}

# Upsize the buffers that drive long wires on paths under a setup margin
# In runs closure-10 and groute-trial the last setup misses were L2 link outputs whose register
# sits up to 350 um from its port: the path crosses the strip in four repeaters, and a BUFx3 among
# them drove 24 to 36 fF of wire with 109 to 145 ps of slew at SS. The repair upsized such a
# buffer by one step at most, and each new route of its nets moved the path by tens of
# picoseconds. A buffer on a path under the margin whose output slew at SS exceeds the limit
# becomes a BUFx12f of the same threshold-voltage flavor, whose drive makes the path far less
# sensitive to the route of the wire behind it.
proc strengthen_path_buffers {margin slew_limit} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] -> size flavor]
            || $size >= 12 || [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      dict set cells [get_full_name $inst] BUFx12f_ASAP7_75t_$flavor
    }
  }
  dict for {name master} $cells {
    replace_cell $name $master
  }
  puts "eco: [dict size $cells] buffers on paths under $margin ps with more than $slew_limit ps of slew\
    at SS made BUFx12f"
}

# Delay the clock of port registers that the tree clocks early
# Sign-off holds every port register of core_clk within 58.8 ps of the mean arrival, and counts
# the core reset synchronizer among them, since core_rst_n reaches it. The tree gives those
# flops no leaf of their own, so they can sit 60 to 70 ps before the mean at SS. Each group of
# port registers more than 45 ps before the mean on one clock net gets up to three BUFx2 in
# front of its clock pins, until its mean lies within 20 ps of the mean of all port registers.
# The slow corner sets the figure.
proc delay_early_port_registers {} {
  set inputs [get_ports -quiet {lsu_* vrf_* l2_* apb_* core_rst_n} -filter "direction == input"]
  set outputs [get_ports -quiet {lsu_* vrf_* l2_* apb_*} -filter "direction == output"]
  set core_pins {}
  foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
    dict set core_pins [get_full_name $pin] 1
  }
  set clock_pins {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
    if {[dict exists $core_pins $clock_pin]} {
      dict set clock_pins $clock_pin [get_property [get_pins $clock_pin] arrival_max_rise]
    }
  }
  set values [dict values $clock_pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "eco: %d port registers of core_clk, mean clock arrival %.1f ps" [llength $values] $mean]

  # Group the early clock pins by their net
  set groups {}
  dict for {pin arrival} $clock_pins {
    if {$arrival < $mean - 45.0} {
      dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  dict for {net_name pins} $groups {
    for {set count 1} {$count <= 3} {incr count} {
      insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name eco_port_clock_buffer -net_name eco_port_clock_net
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
      }
      set group_mean [expr {$sum / [llength $pins]}]
      if {$group_mean >= $mean - 20.0} {
        break
      }
    }
    puts [format "eco: %d early port registers on %s, %d buffers, now %.1f ps from the mean" \
      [llength $pins] $net_name [expr {min($count, 3)}] [expr {$group_mean - $mean}]]
  }
}

# Legalize the new and resized cells alone
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed $name] && [lindex [dict get $::placed $name] 0] eq [layout_master $inst]
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_macros
}

# Every net whose pins changed or moved since record_layout, as a dictionary of name to net
proc changed_nets {} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed $name] && [dict get $::placed $name] eq [placed_as $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::connected $name] || [dict get $::connected $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  puts "eco: [dict size $touched] nets changed"
  return $touched
}

# Route the named nets globally, and no others
# global_route -start_incremental and -end_incremental routed none of the changed nets on a
# routed database (zero demand), and left the new nets without guides, so the changed nets are
# named to the router instead. Every other net keeps its guides.
# The critical ones among them are routed resistance-aware, as in the global-route stage.
proc route_globally {touched report} {
  dict for {name net} $touched {
    grt::add_net_to_route $net
  }
  # Every changed net is routed resistance-aware: in eco-preview the second round's last misses
  # were output paths whose rerouted repeater wires each took 100 to 125 ps.
  global_route -congestion_report_file $report -critical_nets_percentage 100 -resistance_aware
}

# Stop on a net that the detailed router could not see
proc check_guides {} {
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco: $unguided nets have neither wires nor guides"
  }
}

# Route in detail, and stop on an unrouted net or any router marker
# Fill comes in the final stage, so the rows are left open here. A failed database is kept for
# inspection.
proc route_in_detail {name} {
  set drc_report $::back_dir/reports/${name}_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  if {![file exists $drc_report]} {
    error "eco: the router wrote no marker report"
  }
  set markers [regexp -all {violation type:} [exec cat $drc_report]]
  puts "eco: $markers router markers"
  if {![design_is_routed -verbose] || $markers > 0} {
    write_db $::back_dir/${name}_failed.odb
    error "eco: unrouted nets or $markers router markers left, written to ${name}_failed.odb"
  }
  check_antennas -report_file $::back_dir/reports/${name}_antennas.rpt
}

# The first round's repair, on the extraction of the detailed route
# Slew, then the macros' clock gates, then setup, then hold. Hold is mended first by delay cells
# sized to each endpoint's deficit and shared by the close loads of one net (flow/hold_delays.tcl),
# then by repair_timing for what those leave. With a repair_timing -hold at a 15 ps margin alone,
# run closure-10 added 4,258 hold buffers here. The margin covers the movement of hold at FF
# from the changed nets' new routes.
proc first_repair {to} {
  set block [ord::get_db_block]
  repair_slew

  # Upsize the clock gates of the macros
  # repair_design leaves clock nets alone, and each ICGx1 drives its macro's 25 fF clock pin with
  # 385 ps of slew at SS. ICGx2 gives 196 ps and moves the macro clocks least.
  foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        puts "eco: [$inst getName] to ICGx2"
        replace_cell [$inst getName] ICGx2_ASAP7_75t_R
        break
      }
    }
  }

  buffer_slew_nets $::back_dir/reports/${to}_left_slow_slew.rpt

  # Buffer removal would take out the buffers that were just added for slew
  strengthen_path_buffers 10 80
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
  insert_hold_delays $::hold_delay_cells 10 80 2 keep
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
}

# A later round's repair, on the extraction of the last
# The first round judged its changed nets by placement estimates, and its new route moved the
# slack of some paths by tens of picoseconds. Each further round repairs on the last route's
# extraction, where every unchanged net has its real wires.
proc later_repair {to} {
  delay_early_port_registers
  repair_slew
  buffer_slew_nets $::back_dir/reports/${to}_left_slow_slew.rpt
  # The routes of the changed nets moved setup by up to 35 ps from the estimate in these rounds,
  # so setup is repaired with a wider margin here.
  strengthen_path_buffers 25 80
  repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
}

# Unroute the signal nets of the named instances, or of every instance with all
proc unroute_signal_nets {names} {
  set block [ord::get_db_block]
  set unrouted 0
  if {$names eq "all"} {
    set nets [$block getNets]
  } else {
    set nets {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  return $unrouted
}

# Leave the steps out where another script sources this one for its procedures
if {![info exists ::env(ECO_STEP)]} {
  return
}

set step $::env(ECO_STEP)
if {$step eq "extract"} {
  # Extract a routed database and time it
  # extract_parasitics drops the router's patches from the database, so this session writes
  # only the SPEF and never a database.
  set name $::env(ECO_DB)
  read_stage $name
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_dir/$name.spef
  puts "eco: wrote $eco_dir/$name.spef"

  # Read the parasitics for each corner, then the constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/$name.spef
  }
  read_constraints
  report_eco $::env(ECO_REPORT)

} elseif {$step in {repair polish}} {
  # One round: repair on the extraction of ECO_FROM, route the changes, write ECO_TO
  # The first round (repair) starts from the detailed route, a later one (polish) from the last
  # round. A later round routes again only the nets whose pins changed or moved: a swap between
  # threshold-voltage flavors keeps its wires, and every other net keeps its wires and its
  # extracted parasitics, so that the new extraction moves only what the round changed. The
  # first round routes every signal net again (below).
  #
  # A round runs in up to three attempts, each a session of its own (ECO_ATTEMPT 1 to 3). The
  # detailed router stops with DRT-1231 when a worker takes in a pin through the existing wires
  # of its net but finds none of the pin's access points inside its routing box; in runs
  # eco-trial, closure-3 and closure-9 this struck the scan-enable or scan input of a flop that no
  # change had touched. The first attempt repairs and keeps its database before routing. The
  # second reads that database, unroutes the signal nets of the instance that stopped the first,
  # and routes again; in trial drt-trial and run closure-10 this routed clean. The third unroutes
  # every signal net but the clock nets and routes them from their guides, as the first round
  # did in runs closure-9 and closure-10 without a stop. A round that still stops is dropped,
  # and the last database stands.
  set from $::env(ECO_FROM)
  set to $::env(ECO_TO)
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
  set last_attempt 3
  set retry_file $eco_dir/$to.retry
  set pre_route $eco_dir/${to}_pre.odb
  set route_now 1
  if {$attempt == 1} {
    file delete -force $retry_file $pre_route $back_dir/$to.odb
    read_stage $from
    foreach corner {slow fast} {
      read_spef -corner $corner $eco_dir/$from.spef
    }
    read_constraints
    set_routing
    record_layout
    # Start the global router's incremental mode ahead of the repair. In probe sessions on
    # groute-trial's databases, repair_timing stopped with a segmentation fault in OpenROAD
    # (GRouteDbCbk::instItermsDirty) when its first change in the session was a master swap and
    # nothing had set up the global router; with the incremental mode started first it ran.
    global_route -start_incremental
    if {$step eq "repair"} {
      first_repair $to
    } else {
      later_repair $to
    }
    report_eco ${to}_repaired
    legalize_changed
    global_route -end_incremental
    set touched [changed_nets]

    # Unroute the changed nets alone and route them
    # The clock nets that the round leaves alone keep their wires, so that the new route leaves
    # the tree's arrivals as they were when the repair timed them.
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_globally $touched $back_dir/reports/${to}_congestion.rpt

    # The first round changes thousands of nets, and routing them alone stopped on DRT-1231 in
    # each of its first two attempts in trial eco-trial-3, both times on the scan input of a flop
    # whose scan-enable net the round had changed. It therefore routes every signal net again
    # from its guide, as its third attempt does.
    if {$step eq "repair"} {
      set unrouted [unroute_signal_nets all]
      puts "eco: $to: every signal net unrouted ($unrouted with wires)"
    }
    check_guides
    write_db $pre_route
  } elseif {![file exists $retry_file]} {
    puts "eco: $to needs no attempt $attempt"
    set route_now 0
  } else {
    read_db $pre_route
    set_routing
    set stopped [split [string trim [exec cat $retry_file]] "\n"]
    if {$attempt < $last_attempt} {
      set unrouted [unroute_signal_nets $stopped]
      puts "eco: $to attempt $attempt: $unrouted nets of [llength $stopped] instances unrouted"
    } else {
      set unrouted [unroute_signal_nets all]
      puts "eco: $to attempt $attempt: every signal net unrouted ($unrouted with wires)"
    }
    check_guides
  }

  if {$route_now} {
    # The router's messages are held until it ends, since the pin that stops it is named only in
    # its log and not in the error that reaches this script
    puts "eco: $to attempt $attempt routing; the router's messages follow when it ends"
    utl::redirectStringBegin
    set code [catch {route_in_detail $to} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$code} {
      if {![regexp {DRT-1231\] Pin (.+)/[^/]+ does not have access point} $log -> stopped_at]} {
        error $message
      }
      if {$attempt < $last_attempt} {
        set channel [open $retry_file a]
        puts $channel $stopped_at
        close $channel
        puts "eco: $to attempt $attempt stopped on DRT-1231 at $stopped_at; the next attempt routes again"
      } else {
        puts "eco: $to stopped on DRT-1231 in attempt $attempt and is dropped; $from stands as $to"
        file delete -force $retry_file
        file copy -force $back_dir/$from.odb $back_dir/$to.odb
        file mtime $back_dir/$to.odb [clock seconds]
      }
    } else {
      file delete -force $retry_file
      write_stage $to
    }
  }

} else {
  error "eco: unknown step $step"
}
