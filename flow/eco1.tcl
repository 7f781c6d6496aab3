# Functional ECO on the released layout

source [file join [file dirname [info script]] common.tcl]

# Take the routed-repair procedures of flow/eco.tcl without running its steps
set channel [open [file join [file dirname [info script]] eco.tcl] r]
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[lindex $command 0] eq "proc"} {
      eval $command
    }
    set command ""
  }
}
close $channel
source [file join [file dirname [info script]] hold_delays.tcl]

proc block {} {
  return [ord::get_db_block]
}

# The database escapes the brackets of the netlist's names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Fill the rows as the final stage does
proc fill_rows {} {
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
}

# Stop if a released cell moved, changed master or was removed
proc check_release_cells {} {
  set moved 0
  dict for {name placed} $::release_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco1: released cell $name was removed"
    }
    if {[list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]] ne $placed} {
      puts "eco1: released cell $name moved or changed: $placed to [[$inst getMaster] getName]\
        [$inst getOrigin] [$inst getOrient]"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco1: $moved released cells moved or changed"
  }
  puts "eco1: every released cell is where the release put it"
}

# A cell that the ECO added: the cones' cells, input buffers and repair buffers, and the new registers
proc is_new {inst} {
  return [expr {[string match eco1* [$inst getName]] || [dict exists $::patch_register_names [$inst getName]]}]
}

proc record_release_cells {} {
  set ::release_cells {}
  foreach inst [[block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [is_new $inst]} {
      continue
    }
    dict set ::release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
}

# A released register, clock gate or macro by its netlist name without the flop suffix
proc released_register {short} {
  if {![info exists ::registers]} {
    set ::registers {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|ICG)} [$master getName]] || [$master isBlock]} {
        dict set ::registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
      }
    }
  }
  if {![dict exists $::registers $short]} {
    error "eco1: no released register $short"
  }
  return [dict get $::registers $short]
}

# The net that carries a source of the patch
proc source_net {source} {
  set block [block]
  lassign [split $source :] kind name pin
  switch -- $kind {
    new {
      set net [$block findNet eco1$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco1$name]
      }
      return $net
    }
    register {
      set iterm [[released_register $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $name has no net on $pin"
      }
      return [$iterm getNet]
    }
    port {
      return [port_net $name]
    }
  }
  error "eco1: unknown source $source"
}

# The buffered net of an input port
# Every switching input has a buffer at its port. An input that the release left unread gets
# one here.
proc port_net {name} {
  set block [block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    error "eco1: port $name drives [llength $loads] pins without a buffer"
  }
  regsub -all {[][]} $name _ plain
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco1_input_$plain]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block eco1_input_net_$plain]
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  dict set ::targets [$buffer getName] [list [$box xMin] [$box yMin]]
  lappend ::new_cells $buffer
  puts "eco1: input $name buffered"
  return $output
}

proc connect_pins {inst connections} {
  foreach {pin source} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [source_net $source]
  }
}

# Place each new cell at the mean of the placed pins on its nets
# Cells that see only other new cells take their place from those, so a few passes settle a cone.
proc set_targets {} {
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $::new_cells {
      if {[dict exists $::targets [$inst getName]] && $pass == 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[dict exists $::targets [$peer getName]]} {
            lassign [dict get $::targets [$peer getName]] x y
          } elseif {[dict exists $::release_cells [$peer getName]]} {
            lassign [$other getAvgXY] placed x y
            if {!$placed} {
              lassign [$peer getOrigin] x y
            }
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set ::targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
  foreach inst $::new_cells {
    if {![dict exists $::targets [$inst getName]]} {
      error "eco1: no place for [$inst getName]"
    }
    lassign [dict get $::targets [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc distance {a b} {
  lassign [$a getOrigin] ax ay
  lassign [$b getOrigin] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clock each new register from the leaf net of its nearest sibling
proc clock_new_registers {} {
  foreach {inst siblings} $::new_registers {
    set best ""
    foreach name $siblings {
      set sibling [[block] findInst [db_name $name]]
      if {$sibling eq "NULL"} {
        error "eco1: no released register $name"
      }
      if {$best eq "" || [distance $inst $sibling] < [distance $inst $best]} {
        set best $sibling
      }
    }
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    puts [format "eco1: %s clocked from %s, as %s %.1f um away" [$inst getName] [$net getName] [$best getName] \
      [expr {double([distance $inst $best]) / $::dbu}]]
  }
}

# Read the release's chains
proc read_chains {path} {
  set chains {}
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number clock scan_in scan_out count]} {
      lappend chains [dict create number $number clock $clock scan_in $scan_in scan_out $scan_out flops {}]
    } else {
      set chain [lindex $chains end]
      dict lappend chain flops [string map {\\ {}} $line]
      lset chains end $chain
    }
  }
  close $channel
  return $chains
}

# Put each new register on the chain of its clock domain, after its nearest flop there
# The flop taken is never the chain's last, so the chain end and its scan_out gate stay as
# they are. SDFH has only QN, so the link inverts as every other link does.
proc stitch_new_registers {chains_in chains_out chain_limit} {
  set block [block]
  set chains [read_chains $chains_in]
  set domains {}
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      dict set domains $flop [dict get $chain clock]
    }
  }
  foreach {inst siblings} $::new_registers {
    set domain [dict get $domains [lindex $siblings 0]]
    set best_chain -1
    set best_position -1
    set best_distance 0
    foreach chain $chains {
      if {[dict get $chain clock] ne $domain} {
        continue
      }
      set flops [dict get $chain flops]
      if {[llength $flops] >= $chain_limit} {
        continue
      }
      for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        set flop [$block findInst [db_name [lindex $flops $position]]]
        if {$flop eq "NULL"} {
          error "eco1: chain flop [lindex $flops $position] is missing"
        }
        # Prefer a flop on the same clock net, since a link between branches of the tree is a
        # hold path across them
        set d [distance $inst $flop]
        if {[[$flop findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr d [expr {1000 * $::dbu}]
        }
        if {$best_chain < 0 || $d < $best_distance} {
          lassign [list [dict get $chain number] $position $d] best_chain best_position best_distance
        }
      }
    }
    if {$best_chain < 0} {
      error "eco1: no $domain chain has room for [$inst getName]"
    }
    set chain [lindex $chains $best_chain]
    set flops [dict get $chain flops]
    set before [$block findInst [db_name [lindex $flops $best_position]]]
    set after [$block findInst [db_name [lindex $flops [expr {$best_position + 1}]]]]
    [$inst findITerm SI] connect [[$before findITerm QN] getNet]
    [$inst findITerm SE] connect [[$before findITerm SE] getNet]
    [$after findITerm SI] connect [[$inst findITerm QN] getNet]
    dict set chain flops [linsert $flops [expr {$best_position + 1}] [string map {\\ {}} [$inst getName]]]
    lset chains $best_chain $chain
    puts [format "eco1: %s on chain %d after %s, %.1f um away, on %s clock net" [$inst getName] $best_chain \
      [$before getName] [expr {double([distance $inst $before]) / $::dbu}] \
      [expr {[[$before findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "the same" : "another"}]]
  }
  set channel [open $chains_out w]
  puts $channel "# chain clock scan_in scan_out flops, then the flops from scan_in to scan_out"
  foreach chain $chains {
    puts $channel "chain [dict get $chain number] [dict get $chain clock] [dict get $chain scan_in]\
      [dict get $chain scan_out] [llength [dict get $chain flops]]"
    foreach flop [dict get $chain flops] {
      puts $channel [db_name $flop]
    }
  }
  close $channel
}

# Route the nets that changed since record_layout, then fill the rows
proc route_changes {name} {
  global_route -end_incremental
  set touched [changed_nets]
  dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_globally $touched $::back_dir/reports/${name}_congestion.rpt
  check_guides
  route_in_detail $name
  check_release_cells
  fill_rows
}

# Give the new loads of a released net a buffer of their own
# The buffer stands halfway between the driver and the loads' center, so the released net gains
# one small input and a short branch.
proc buffer_new_loads {net master} {
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[is_new [$iterm getInst]]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] placed x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return 0
  }
  lassign [$driver getAvgXY] placed driver_x driver_y
  set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / $::dbu}]
  set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / $::dbu}]
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $master -location [list $x $y] \
    -buffer_name eco1_load_buffer -net_name eco1_load_net
  return 1
}

# Released nets that drive new cells, by name
proc nets_to_new_cells {} {
  set nets {}
  foreach inst [[block] getInsts] {
    if {![is_new $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![is_new [$other getInst]]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# Take the new loads off released nets with little setup slack
# The cones hang on released nets, some of them on the release's worst paths (skid_valid, whose
# net is the data stage's advance, lost 13 ps in a trial with a BUFx6f added to it).
proc isolate_critical_nets {margin} {
  set isolated 0
  dict for {name net} [nets_to_new_cells] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack < $margin} {
          incr isolated [buffer_new_loads $net BUFx2_ASAP7_75t_R]
        }
      }
    }
  }
  puts "eco1: new loads of $isolated released nets under $margin ps of setup slack buffered"
}

# Buffer the nets over the slew limit that carry new cells
# repair_design would resize released drivers, which the ECO leaves as they are. A released net
# gets a buffer for its new loads, and a new cell's net a buffer behind that cell.
proc repair_new_slew {corner report} {
  set block [block]
  set buffered {}
  foreach pin [slew_pins $corner $report] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getSigType] eq "CLOCK" || [dict exists $buffered [$net getName]]} {
      continue
    }
    dict set buffered [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [is_new $driver]} {
      lassign [$driver getOrigin] x y
      insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name eco1_slew_buffer -net_name eco1_slew_net
    } elseif {![buffer_new_loads $net BUFx4f_ASAP7_75t_R]} {
      error "eco1: $pin is over the slew limit on a net without new cells"
    }
  }
  puts "eco1: [dict size $buffered] nets over the slew limit at $corner buffered"
  return [dict size $buffered]
}

set step $::env(ECO1_STEP)

# Names of the registers that the patch adds
source $::env(ECO1_PATCH)
set patch_register_names {}
foreach register $patch_registers {
  dict set patch_register_names [db_name [lindex $register 0]] 1
}

if {$step eq "apply"} {
  # Bring the patch into the released layout
  read_db $::env(ECO1_START)
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  read_constraints
  set_routing
  remove_fillers
  record_release_cells
  record_layout
  global_route -start_incremental
  set block [block]
  set db [ord::get_db]
  set new_cells {}
  set targets {}

  # Create the cones' cells
  foreach cell $patch_cells {
    lassign $cell name master inputs outputs
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1$name]
    connect_pins $inst [concat $outputs $inputs]
    lappend new_cells $inst
  }

  # Create the new registers as scan flops
  set new_registers {}
  foreach register $patch_registers {
    lassign $register name master inputs outputs siblings
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
      error "eco1: $name maps to $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [db_name $name]]
    connect_pins $inst [concat $outputs $inputs]
    lappend new_cells $inst
    lappend new_registers $inst $siblings
  }

  # Move the changed registers' inputs to the new cones
  foreach input $patch_inputs {
    lassign $input name pin source
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "eco1: no released register $name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [source_net $source]
  }
  puts "eco1: [llength $patch_cells] cells and [expr {[llength $new_registers] / 2}] registers added,\
    [llength $patch_inputs] register inputs moved"

  # Place the new cells in free sites near their nets, with every released cell locked
  set_targets
  legalize_changed
  check_release_cells
  clock_new_registers
  stitch_new_registers $::env(ECO1_CHAINS_IN) $::env(ECO1_CHAINS_OUT) 1200
  global_connect

  route_changes 1_patched
  write_stage 1_patched

} elseif {$step eq "repair"} {
  # Repair setup, hold and slew on the extraction of the patched layout, with released cells held
  set from $::env(ECO1_FROM)
  set to $::env(ECO1_TO)
  read_stage $from
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach corner {slow fast} {
    read_spef -corner $corner $back_dir/eco/$from.spef
  }
  read_constraints
  set_routing
  remove_fillers
  record_release_cells
  record_layout
  global_route -start_incremental
  # Hold slew 10% under the limit, as the release's repair does, since sign-off read the new nets'
  # slew up to 13% above this session's estimate in a trial
  est::set_parasitics_src placement
  set_max_transition 288 [current_design]
  isolate_critical_nets 60
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    foreach corner {slow fast} {
      incr count [repair_new_slew $corner $back_dir/reports/${to}_pass${pass}_${corner}_slew.rpt]
    }
    if {$count == 0} {
      break
    }
  }
  report_eco ${to}_repaired
  legalize_changed
  check_release_cells
  route_changes $to
  write_stage $to

} elseif {$step eq "final"} {
  # Write the ECO's database, DEF and netlist
  read_stage $::env(ECO1_FROM)
  set final_dir $::env(FINAL_DIR)
  file mkdir $final_dir
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_db $final_dir/l1d.odb
  write_def $final_dir/l1d.def
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $final_dir/l1d.v
  puts "wrote $final_dir/l1d.odb, l1d.def and l1d.v"

} else {
  error "eco1: unknown step $step"
}
