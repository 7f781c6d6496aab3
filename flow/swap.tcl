# Last setup repair by threshold-voltage swaps

source [file join [file dirname [info script]] common.tcl]
read_stage 12_eco
foreach corner {slow fast} {
  read_spef -corner $corner $back_dir/eco/12_eco.spef
}
read_constraints

# Hold the port registers' mean clock arrival to release 1.2's
# A top that integrated release 1.2 is balanced to its mean clock arrival at the port registers,
# which must stay within 5 ps at SS, TT and FF. The tree's loads change with every placement, so
# the stage trims the tree above the column taps by flavors. The targets are release 2.1's means
# on its own parasitics here, 401.6 ps late at SS and 224.8 ps early at FF, moved by its
# sign-off's distance from release 1.2's (-1.5 ps at SS, +2.5 ps at FF). Every knob sits above
# the column taps, so it moves every core_clk sink, macros and registers, alike, and paths inside
# the clock keep their slack.
#
# A flavor moves a cell's delay about 2.5 times as much at SS as at FF for RVT and about 5 times
# for SLVT, so one cell's flavor leaves an error that is late at SS and early at FF, or the
# reverse (trial t30f: the best pair of the two trunk repeaters 4.8 ps late at SS and 3.5 ps early
# at FF). Mixing slower and faster flavors on several cells reaches points between. The knobs are
# the two trunk repeaters and the two delay repeaters (LVT, RVT or SLVT each), and each H-tree
# level as a whole (LVT or SLVT; a faster cell there keeps the taps' slew). Each knob's effect is
# measured alone, the sums of the effects rank every combination, and the best few of that ranking
# are measured and the nearest kept; among combinations within 0.2 ps of it, the one with the
# fewest cells away from LVT.
source [file join [file dirname [info script]] clock_arrival.tcl]
set late_target 403.1
set early_target 222.3
set core_clock_pins {}
foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
  dict set core_clock_pins [get_full_name $pin] 1
}
set port_clock_pins {}
foreach register [port_registers] {
  if {[dict exists $core_clock_pins $register/CLK]} {
    lappend port_clock_pins [get_pins $register/CLK]
  }
}

proc port_means {} {
  set late 0.0
  set early 0.0
  foreach pin $::port_clock_pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $::port_clock_pins]
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc target_distance {late early} {
  return [expr {max(abs($late - $::late_target), abs($early - $::early_target))}]
}

# The knobs: a name, its cells (all LVT after the tree) and the flavors it may take
set knobs {}
foreach repeater {clock_trunk_0 clock_trunk_1 clock_trunk_delay_0 clock_trunk_delay_1} {
  if {[[ord::get_db_block] findInst $repeater] eq "NULL"} {
    error "swap: no $repeater on the core_clk trunk"
  }
  lappend knobs [list $repeater [list $repeater] {L R SL}]
}
set levels {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_tree_([ew]*)$} [$inst getName] -> path]} {
    dict lappend levels [string length $path] [$inst getName]
  }
}
if {[dict size $levels] != 5} {
  error "swap: the H-tree has [dict size $levels] levels, not 5"
}
foreach depth [lsort -integer [dict keys $levels]] {
  lappend knobs [list "H-tree level [expr {$depth + 1}]" [dict get $levels $depth] {L SL}]
}
foreach knob $knobs {
  foreach cell [lindex $knob 1] {
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(BUFx1[26]f_ASAP7_75t_)L$} $master]} {
      error "swap: $cell is $master, not an LVT trunk or branch buffer"
    }
  }
}

proc set_knob {knob flavor} {
  foreach cell [lindex $knob 1] {
    regexp {^(.*_ASAP7_75t_)} [get_property [get_cells $cell] ref_name] -> base
    replace_cell $cell $base$flavor
  }
}

proc set_choice {choice} {
  foreach knob $::knobs flavor $choice {
    set_knob $knob $flavor
  }
}

proc choice_cells {choice} {
  set count 0
  foreach knob $::knobs flavor $choice {
    if {$flavor ne "L"} {
      incr count [llength [lindex $knob 1]]
    }
  }
  return $count
}

# Each knob alone
lassign [port_means] base_late base_early
puts [format "swap: tree all LVT: port-register mean %.1f ps late at SS, %.1f ps early at FF, %.1f ps from the targets" \
  $base_late $base_early [target_distance $base_late $base_early]]
set effects {}
foreach knob $knobs {
  set name [lindex $knob 0]
  dict set effects $name L {0.0 0.0}
  foreach flavor [lrange [lindex $knob 2] 1 end] {
    set_knob $knob $flavor
    lassign [port_means] late early
    dict set effects $name $flavor [list [expr {$late - $base_late}] [expr {$early - $base_early}]]
    puts [format "swap: %-20s %-2s moves the mean %+.1f ps at SS, %+.1f ps at FF" $name $flavor \
      [expr {$late - $base_late}] [expr {$early - $base_early}]]
    set_knob $knob L
  }
}

# Rank every combination by the sum of its knobs' effects
set ranked {}
proc rank {index choice late early} {
  if {$index == [llength $::knobs]} {
    lappend ::ranked [list [target_distance $late $early] [choice_cells $choice] $choice]
    return
  }
  set knob [lindex $::knobs $index]
  foreach flavor [lindex $knob 2] {
    lassign [dict get $::effects [lindex $knob 0] $flavor] d_late d_early
    rank [expr {$index + 1}] [concat $choice $flavor] [expr {$late + $d_late}] [expr {$early + $d_early}]
  }
}
rank 0 {} $base_late $base_early
set ranked [lsort -real -index 0 $ranked]
puts "swap: [llength $ranked] combinations ranked by the sum of their knobs' effects"

# Measure the best eight and keep the nearest, then the one with the fewest cells changed
set measured {}
foreach entry [lrange $ranked 0 7] {
  lassign $entry predicted cells choice
  set_choice $choice
  lassign [port_means] late early
  set distance [target_distance $late $early]
  lappend measured [list $distance $cells $choice]
  puts [format "swap: %s (%d cells changed): %.1f ps late at SS, %.1f ps early at FF, %.1f ps from the targets (%.1f ps predicted)" \
    $choice $cells $late $early $distance $predicted]
}
set measured [lsort -real -index 0 $measured]
set nearest [lindex $measured 0 0]
set best [lindex $measured 0]
foreach entry $measured {
  if {[lindex $entry 0] <= $nearest + 0.2 && [lindex $entry 1] < [lindex $best 1]} {
    set best $entry
  }
}
lassign $best distance cells choice
set_choice $choice
lassign [port_means] late early
foreach knob $knobs flavor $choice {
  puts [format "swap: kept %-20s %s" [lindex $knob 0] $flavor]
}
puts [format "swap: tree trimmed, %d cells changed: %.1f ps late at SS, %.1f ps early at FF, %.1f ps from the targets" \
  $cells $late $early [target_distance $late $early]]

# Swap the cells of paths under the margin to a faster flavor, RVT to LVT first
# Each round of the routed ECO stage routes the nets it changes, and those routes can move a path
# that its repair had left 25 ps over the limit below it again (run t20a: -0.8 ps at one output).
# A swap between flavors keeps the cell's footprint and pins, so no wire changes and the
# extraction of the last round stays valid. Swaps that break hold at FF are taken back.
set setup_margin 3.0
set faster {R L L SL}
set swapped {}

proc swap_paths {from to} {
  set count 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::setup_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![regexp "^(.*_ASAP7_75t_)$from\$" $master -> base] || [dict exists $::swapped $name]} {
        continue
      }
      if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        continue
      }
      dict set ::swapped $name $master
      replace_cell $name $base$to
      incr count
    }
  }
  return $count
}

proc setup_violators {} {
  return [llength [find_timing_paths -path_delay max -corner slow -slack_max $::setup_margin \
                     -group_path_count 1000 -endpoint_path_count 1]]
}

puts "swap: [setup_violators] endpoints under $setup_margin ps at SS before the swaps"
foreach {from to} $faster {
  for {set pass 1} {$pass <= 5 && [setup_violators] > 0} {incr pass} {
    set count [swap_paths $from $to]
    puts "swap: pass $pass, $count cells from $from to $to, [setup_violators] endpoints under $setup_margin ps left"
    if {$count == 0} {
      break
    }
  }
}

# Take back the swaps on paths that miss hold at FF
set restored 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 1000 \
                -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set name [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
    if {$name ne "" && [dict exists $swapped $name]} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr restored
    }
  }
}
puts "swap: [dict size $swapped] cells swapped, $restored taken back for hold at FF"

# Report and write the stage
report_setup 12_swap
report_hold 12_swap
if {[setup_violators] > 0} {
  puts "swap: [setup_violators] endpoints still under $setup_margin ps at SS"
}
write_stage 12_swap
