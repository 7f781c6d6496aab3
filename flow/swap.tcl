# Last setup repair by threshold-voltage swaps

source [file join [file dirname [info script]] common.tcl]
read_stage 12_eco
foreach corner {slow fast} {
  read_spef -corner $corner $back_dir/eco/12_eco.spef
}
read_constraints

# Make the trunk's second repeater SLVT
# A top that integrated release 1.2 is balanced to its mean clock arrival at the port registers,
# which must stay within 5 ps. In trial t20a, with the spares and a new placement, the sign-off
# read the core_clk mean 6.3, 5.6 and 5.3 ps later than release 1.2's at SS, TT and FF. This swap
# takes 8.3, 5.4 and 3.0 ps off every core_clk sink on t20a's parasitics, and the trunk feeds
# them all, so paths inside the clock keep their slack. A swap keeps the cell's wires.
set trunk_repeater clock_trunk_1
if {[[ord::get_db_block] findInst $trunk_repeater] eq "NULL"} {
  error "swap: no $trunk_repeater on the core_clk trunk"
}
replace_cell $trunk_repeater BUFx16f_ASAP7_75t_SL
puts "swap: $trunk_repeater made BUFx16f_ASAP7_75t_SL"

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
