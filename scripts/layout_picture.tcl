# Layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "routed"}]

if {$view eq "routed"} {
  # Show cells, macros and signal wires, without fill and the power grid
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

} elseif {$view eq "overview"} {
  # Show cell outlines, macros and clock wires, every layer in dark grey
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/*" color "#383838"
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true

  # Fill the macros (highlight group 0, green)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 0
    }
  }

  # Highlight the clock-tree cells and the clock nets into them (group 4, red)
  # A tree cell is one that drives a clock net. The nets on to the registers are left grey,
  # because they would cover the cell rows. A net without wires is highlighted as lines to its loads.
  set tree_cells 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    gui::highlight_inst [$inst getName] 4
    incr tree_cells
    foreach input [$inst getITerms] {
      set feed [$input getNet]
      if {[$input isInputSignal] && $feed ne "NULL" && [$feed getSigType] eq "CLOCK"} {
        gui::highlight_net [$feed getName] 4
      }
    }
  }
  puts "overview: $tree_cells clock-tree cells highlighted"
  if {$tree_cells == 0} {
    error "no cell drives a clock net, so the picture would show no clock tree"
  }

} elseif {$view eq "eco"} {
  # Show cell outlines and macros in grey, and the cells that an ECO added in red
  # An added cell is named after its ECO (eco1 and so on) or listed in PICTURE_ADDED.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/*" color "#383838"
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  # Split the listed names on blanks, not as a Tcl list, which would drop their escapes
  set added_names {}
  if {[info exists ::env(PICTURE_ADDED)]} {
    set added_names [regexp -all -inline {\S+} $::env(PICTURE_ADDED)]
  }
  set added 0
  set listed_found 0
  foreach inst [$block getInsts] {
    set listed [expr {[lsearch -exact $added_names [$inst getName]] >= 0}]
    if {[regexp {^eco[0-9]} [$inst getName]] || $listed} {
      gui::highlight_inst [$inst getName] 4
      incr added
      incr listed_found $listed
    } elseif {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
  puts "eco: $added added cells highlighted, $listed_found of [llength $added_names] listed names among them"

  # Draw the changed nets in the same color
  if {[info exists ::env(PICTURE_NETS)]} {
    set nets 0
    foreach name [regexp -all -inline {\S+} $::env(PICTURE_NETS)] {
      if {[$block findNet $name] eq "NULL"} {
        error "net $name is not in the database"
      }
      gui::highlight_net $name 4
      incr nets
    }
    puts "eco: $nets changed nets highlighted"
  }
  if {$added == 0} {
    error "no added cell found, so the picture would mark nothing"
  }
  if {$listed_found != [llength $added_names]} {
    error "[expr {[llength $added_names] - $listed_found}] listed added cells are not in the database"
  }

} else {
  error "PICTURE_VIEW must be routed, overview or eco, not $view"
}

# Highlight the spare cells (group 2, cyan)
# From release 2.0 every layout holds them, so the overview marks them unless PICTURE_SPARES=0. The
# other views mark them only with PICTURE_SPARES=1: in the routed view the wires hide them, and the
# eco view keeps its added cells alone in color.
set mark_spares [expr {$view eq "overview"}]
if {[info exists ::env(PICTURE_SPARES)]} {
  set mark_spares $::env(PICTURE_SPARES)
}
if {$mark_spares} {
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 2
      incr spares
    }
  }
  puts "$view: $spares spare cells highlighted"
  if {$spares == 0} {
    error "no spare cell found, so the picture would mark none (PICTURE_SPARES=0 leaves them out)"
  }
}

# Save the whole die
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
puts "wrote $::env(PICTURE_FILE)"
