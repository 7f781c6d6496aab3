# Hand-off views

set work_dir $::env(VIEWS_WORK)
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
  set abstract $work_dir/l1d_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Keep the blockages of the routing layers only
  # The writer also blocks the threshold-voltage implant layers, which mean nothing to the top.
  set routing_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  set input [open $abstract]
  set output [open $work_dir/l1d.lef w]
  set in_obstruction 0
  set keep 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set keep [expr {$layer in $routing_layers}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  puts "views: blockages kept on $routing_layers"
  check_written $work_dir/l1d.lef

} elseif {$step eq "parasitics"} {
  # Extract the routed layout
  # ASAP7 has one set of extraction rules, so one SPEF serves every corner.
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work_dir/l1d.spef
  check_written $work_dir/l1d.spef

} elseif {$step eq "timing"} {
  set corner $::env(VIEWS_CORNER)

  # Read this corner alone
  # With several corners loaded, write_timing_model gives every view the slow corner's
  # clock-to-output, which hides hold misses at the top.
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_spef $work_dir/l1d.spef

  # Read the constraints with the trees built
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)

  # Write the timing model
  write_timing_model -library_name l1d_$corner -cell_name l1d $work_dir/l1d_$corner.lib
  check_written $work_dir/l1d_$corner.lib

} elseif {$step eq "netlist"} {
  # Find the physical-only cells
  # Fill, tap and decap cells have supply pins alone, and simulation has no model for them.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set types [lsort -unique [lmap term [$master getMTerms] {$term getSigType}]]
      if {[llength $types] > 0 && [llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      incr removed
    }
  }
  puts "views: $removed instances of [llength $physical] physical-only cells"

  # Write the netlist for timing and the one for simulation
  write_verilog $work_dir/l1d.v
  check_written $work_dir/l1d.v
  write_verilog -remove_cells $physical $work_dir/l1d_sim.v
  check_written $work_dir/l1d_sim.v

} elseif {$step eq "spares"} {
  # Find the spare cells and their ties
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares [list [$inst getName] $inst]
    }
  }
  puts "views: [llength $spares] spare cells"
  if {[llength $spares] == 0} {
    error "views: the database holds no spare cell"
  }

  # Write each with its center in um and, for a flop, the clock net at its pin
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set output [open $work_dir/spares.csv w]
  puts $output "instance,master,x_um,y_um,clock_net"
  foreach pair [lsort -index 0 $spares] {
    lassign $pair name inst
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set clock_pin [$inst findITerm CLK]
    set clock_net [expr {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ? "" : [[$clock_pin getNet] getName]}]
    puts $output [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] $x $y $clock_net]
  }
  close $output
  check_written $work_dir/spares.csv

} else {
  error "views: unknown step $step"
}
