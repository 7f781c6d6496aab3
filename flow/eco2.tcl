# ECO 2 on release 2.0's routed layout

source [file join [file dirname [info script]] eco.tcl]
set eco2_dir $::env(ECO2_DIR)
set step $::env(ECO2_STEP)

# Spare gate kinds by preference, and the distances that decide buffering
# A new input on an existing net farther than the tap limit from its driver takes a buffer at the
# cluster nearest that driver, so that the existing net's own timing moves by one pin and a short
# wire. Each buffer then drives at most the hop limit, which the widest gap between clusters of
# neighboring channels across two macro columns (57.3 um, clusters 06 and 09) still meets.
set spare_kinds {
  AND2 {AND2x2} NAND2 {NAND2x1} NOR2 {NOR2x1} OR2 {OR2x2} XOR2 {XOR2x1} AOI22 {AOI22x1} OAI22 {OAI22x1}
  INV {INVx1 INVx2} BUF {BUFx4 BUFx2}
}
set tap_limit 20.0
set hop_limit 60.0

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "eco2: net [$net getName] has no driving cell"
}

# The free spares by type, with their clusters
proc free_spares {used_before} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_c(\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> cluster type index]
          && ![dict exists $used_before [$inst getName]] && $type ne "tie"} {
      dict lappend free $type [list $inst $cluster]
    }
  }
  return $free
}

# Take the free spare of a kind nearest a point
proc take_spare {kind point} {
  set best {}
  set best_distance 1e9
  foreach type [dict get $::spare_kinds $kind] {
    if {![dict exists $::free $type]} {
      continue
    }
    foreach entry [dict get $::free $type] {
      set gap [distance [center [lindex $entry 0]] $point]
      if {$gap < $best_distance - 1e-6} {
        set best [list $type $entry]
        set best_distance $gap
      }
    }
    if {$best ne {}} {
      break
    }
  }
  if {$best eq {}} {
    error "eco2: no free $kind spare is left"
  }
  lassign $best type entry
  dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] $entry]
  return [lindex $entry 0]
}

# Buffers from the clusters between a driver and a load, each hop within the hop limit
proc buffer_chain {from to first_tap} {
  set chain {}
  set point $from
  if {$first_tap && [distance $from $to] > $::tap_limit} {
    set buffer [take_spare BUF $from]
    lappend chain $buffer
    set point [center $buffer]
  }
  while {[distance $point $to] > $::hop_limit} {
    set best {}
    set best_left [distance $point $to]
    foreach type [dict get $::spare_kinds BUF] {
      foreach entry [expr {[dict exists $::free $type] ? [dict get $::free $type] : {}}] {
        set place [center [lindex $entry 0]]
        if {[distance $point $place] <= $::hop_limit && [distance $place $to] < $best_left - 1.0} {
          set best [list $type $entry]
          set best_left [distance $place $to]
        }
      }
    }
    if {$best eq {}} {
      error "eco2: no spare buffer within $::hop_limit um of $point on the way to $to"
    }
    lassign $best type entry
    dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] $entry]
    lappend chain [lindex $entry 0]
    set point [center [lindex $entry 0]]
  }
  return $chain
}

# Move a pin onto a net, and note both nets as changed
# Tie nets and logic spares are dont_touch, which OpenROAD's connection edits refuse, so it is
# cleared for the edit; a tie net keeps it for the spares that remain on it.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
    dict set ::changed [$old getName] $old
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::changed $name $net
  return $net
}

if {$step eq "apply"} {
  read_db $::env(ECO2_START)
  set block [ord::get_db_block]
  set_routing
  source $::env(ECO2_PATCH)
  set used_before {}
  foreach line [split [exec cat $::env(ECO2_USED_BEFORE)] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} {
      dict set used_before $line 1
    }
  }
  set free [free_spares $used_before]
  set changed {}
  set used {}
  global_route -start_incremental

  foreach {register pin result nets gates} $patch_registers {
    set register_inst [$block findInst $register]
    if {$register_inst eq "NULL"} {
      error "eco2: no register $register"
    }

    # Place each gate at the median of what it connects, a few rounds over
    set points {}
    dict for {name net_name} $nets {
      if {$net_name ne ""} {
        dict set points $name [driver_point [find_net $net_name]]
      }
    }
    set sink_point [center $register_inst]
    set places {}
    foreach gate $gates {
      dict set places [lindex $gate 0] $sink_point
    }
    for {set round 0} {$round < 6} {incr round} {
      foreach gate $gates {
        lassign $gate name kind inputs output
        set xs {}
        set ys {}
        foreach {input_pin source} $inputs {
          set place [expr {[dict exists $points $source] ? [dict get $points $source] : [dict get $places $source]}]
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
        foreach other $gates {
          foreach {input_pin source} [lindex $other 2] {
            if {$source eq $output} {
              lappend xs [lindex [dict get $places [lindex $other 0]] 0]
              lappend ys [lindex [dict get $places [lindex $other 0]] 1]
            }
          }
        }
        if {$output eq $result} {
          lappend xs [lindex $sink_point 0]
          lappend ys [lindex $sink_point 1]
        }
        dict set places $name [list [median $xs] [median $ys]]
      }
    }

    # Take the nearest free spare of each kind, the gate nearest the register first
    set order [lsort -command {apply {{a b} {
      expr {[distance [dict get $::places [lindex $a 0]] $::sink_point] <
            [distance [dict get $::places [lindex $b 0]] $::sink_point] ? -1 : 1}
    }}} $gates]
    set spare_of {}
    foreach gate $order {
      lassign $gate name kind
      set inst [take_spare $kind [dict get $places $name]]
      dict set spare_of $name $inst
      puts "eco2: $name ($kind) at [format {%.1f %.1f} {*}[dict get $places $name]] takes [$inst getName] at\
        [format {%.1f %.1f} {*}[center $inst]]"
    }

    # Give each gate output a net
    set net_of {}
    foreach gate $gates {
      lassign $gate name kind inputs output
      set inst [dict get $spare_of $name]
      $inst setDoNotTouch 0
      lappend used [$inst getName]
      set net [new_net $output]
      [$inst findITerm Y] connect $net
      dict set changed [$net getName] $net
      dict set net_of $output [list $net [center $inst] 0]
    }
    dict for {name net_name} $nets {
      if {$net_name ne ""} {
        set net [find_net $net_name]
        dict set net_of $name [list $net [driver_point $net] 1]
      }
    }

    # Wire each input, through spare buffers where it comes from far away
    set loads {}
    foreach gate $gates {
      lassign $gate name kind inputs
      foreach {input_pin source} $inputs {
        lappend loads [list [dict get $spare_of $name] $input_pin $source]
      }
    }
    lappend loads [list $register_inst $pin $result]
    foreach load $loads {
      lassign $load inst input_pin source
      lassign [dict get $net_of $source] net from existing
      set chain [buffer_chain $from [center $inst] $existing]
      set hop 0
      foreach buffer $chain {
        $buffer setDoNotTouch 0
        lappend used [$buffer getName]
        move_pin $buffer A $net
        set net [new_net ${source}_hop$hop]
        [$buffer findITerm Y] connect $net
        puts "eco2: [$buffer getName] at [format {%.1f %.1f} {*}[center $buffer]] buffers $source"
        incr hop
      }
      move_pin $inst $input_pin $net
    }
  }

  # Route the changed nets alone
  # The register's old data net loses its load here and the tie nets lose theirs, so they are
  # routed again with the nets that gained pins.
  global_route -end_incremental
  puts "eco2: [llength $used] spares used, [dict size $changed] nets changed"
  set channel [open $eco2_dir/changed_nets.txt w]
  dict for {name net} $changed {
    puts $channel $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  close $channel
  global_route -congestion_report_file $back_dir/reports/1_patched_congestion.rpt
  check_guides
  set channel [open $eco2_dir/spares_used.txt w]
  puts $channel "# Spare cells that ECO 2 uses, written by flow/eco2.tcl"
  foreach name [lsort $used] {
    puts $channel $name
  }
  close $channel
  route_in_detail 1_patched
  write_stage 1_patched

} elseif {$step eq "judge"} {
  # Time the paths through the used spares on the extracted layout
  read_stage 1_patched
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/1_patched.spef
  }
  read_constraints
  set outputs {}
  foreach name [split [exec cat $eco2_dir/spares_used.txt] \n] {
    if {[regexp {^spare_} $name]} {
      lappend outputs [get_pins $name/Y]
    }
  }
  foreach corner {slow fast} {
    foreach side {max min} {
      set report $back_dir/reports/eco2_${corner}_$side.rpt
      file delete $report
      foreach output $outputs {
        report_checks -path_delay $side -corner $corner -through $output -format full_clock_expanded \
          -fields {slew capacitance fanout net} -digits 1 >> $report
        set paths [find_timing_paths -path_delay $side -corner $corner -through $output]
        if {[llength $paths] == 0} {
          error "eco2: no path through [get_full_name $output]"
        }
        puts [format "eco2: %s %s through %s: worst slack %.1f ps" $corner $side [get_full_name $output] \
          [get_property [lindex $paths 0] slack]]
      }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner \
      > $back_dir/reports/eco2_${corner}_limits.rpt
  }
  foreach name [split [exec cat $eco2_dir/changed_nets.txt] \n] {
    if {[regexp {^eco2_} $name]} {
      report_net -digits 1 $name >> $back_dir/reports/eco2_nets.rpt
    }
  }

} elseif {$step eq "final"} {
  # Write the ECO's database, DEF and netlist
  read_stage 1_patched
  set final_dir $::env(FINAL_DIR)
  file mkdir $final_dir
  check_placement -verbose
  write_db $final_dir/l1d.odb
  write_def $final_dir/l1d.def
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $final_dir/l1d.v
  puts "wrote $final_dir/l1d.odb, l1d.def and l1d.v"

} else {
  error "eco2: unknown step $step"
}
