# Floorplan of the l1d strip

source [file join [file dirname [info script]] common.tcl]

# Strip outline, set at RTL freeze for 52% utilization
set core_width 383.6
set core_height 94.25
set core_margin 1.08

# Regions from west to east, the east end takes the rest
set west_width 12.0
set tile_width 77.0
set control_width 40.0
set region_order {0 2 control 1 3}

# Half of the 2 um gap between back-to-back macros
set macro_halo 1.0

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design l1d
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Snap the outline to the rows
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(TRACKS_TCL)
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]

# Lay out the regions
set x [expr {$core_lx + $west_width}]
foreach region $region_order {
  dict set region_x $region $x
  set x [expr {$x + ($region eq "control" ? $control_width : $tile_width)}]
}
set east_x $x
puts [format "west end %.1f um, east end %.1f um" $west_width [expr {$core_ux - $east_x}]]

# Find a macro by master and name pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro and shift it until its pins sit on their routing tracks
proc place_on_tracks {inst x y orient} {
  $inst setOrient $orient
  set x [expr {round(($x - $::core_lx) / $::site_width) * $::site_width + $::core_lx}]
  $inst setLocation [dbu $x] [dbu $y]
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$term getBBox]
  set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$::block findTrackGrid $layer]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach track [$grid getGridY] {
    if {$nearest eq "" || abs($track - $center) < abs($nearest - $center)} {
      set nearest $track
    }
  }
  $inst setLocation [dbu $x] [expr {[dbu $y] + $nearest - $center}]
  $inst setPlacementStatus FIRM
}

# Place the data macros upright, read data towards the north edge
# The west macro of a tile holds the low half of the sector and turns its pins east (R180).
set macro_width [um [[[find_macro fakeram_256x128 {bank0\D.*(^|[^a-z])lo([^a-z]|$)}] getMaster] getWidth]]
set macro_height [um [[[find_macro fakeram_256x128 {bank0\D.*(^|[^a-z])lo([^a-z]|$)}] getMaster] getHeight]]
set macro_y [expr {$core_ly + ($core_height - $macro_height) / 2}]
foreach k {0 1 2 3} {
  set tile_x [dict get $region_x $k]
  set lo [find_macro fakeram_256x128 "bank${k}\\D.*(^|\[^a-z\])lo(\[^a-z\]|$)"]
  set hi [find_macro fakeram_256x128 "bank${k}\\D.*(^|\[^a-z\])hi(\[^a-z\]|$)"]
  place_on_tracks $lo [expr {$tile_x + $macro_halo}] $macro_y R180
  place_on_tracks $hi [expr {$tile_x + $tile_width - $macro_halo - $macro_width}] $macro_y MX
  dict set channel $k [list [expr {[um [[$lo getBBox] xMax]] + $macro_halo}] \
                            [expr {[um [[$hi getBBox] xMin]] - $macro_halo}]]
}

# Clear whole rows over the data macro columns
# This leaves bands above and below each column for the buses that cross it.
cut_rows -halo_width_x $macro_halo -halo_width_y $core_height

# Stack the tag macros against the west side of the control column, pins east
# The lower macro is turned R180 and the upper MY, so both read ports meet at the middle.
set tag_width [um [[[find_macro fakeregfile_64x64 {tag\w*?0(\D|$)}] getMaster] getWidth]]
set tag_height [um [[[find_macro fakeregfile_64x64 {tag\w*?0(\D|$)}] getMaster] getHeight]]
set tag_x [expr {[dict get $region_x control] + $macro_halo}]
set tag_y [expr {$core_ly + $core_height / 2 - $tag_height - $macro_halo}]
place_on_tracks [find_macro fakeregfile_64x64 {tag\w*?0(\D|$)}] $tag_x $tag_y R180
set tag_y [expr {$core_ly + $core_height / 2 + $macro_halo}]
place_on_tracks [find_macro fakeregfile_64x64 {tag\w*?1(\D|$)}] $tag_x $tag_y MY
set control_logic [list [expr {$tag_x + $tag_width + $macro_halo}] \
                        [expr {[dict get $region_x control] + $control_width}]]

# Block placement over every data macro column, bands and gaps included
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [data_macros]] {
  set x0 [expr {[um [[$inst getBBox] xMin]] - $macro_halo}]
  set x1 [expr {[um [[$inst getBBox] xMax]] + $macro_halo}]
  if {[llength $columns] > 0 && $x0 <= [lindex $columns end 1] + 0.1} {
    lset columns end 1 $x1
  } else {
    lappend columns [list $x0 $x1]
  }
}
foreach column $columns {
  lassign $column x0 x1
  odb::dbBlockage_create $block [dbu $x0] [dbu $core_ly] [dbu $x1] [dbu $core_uy]
}

# Print the horizontal track budget across every macro column
# Over a macro only M6 is free, M2 and M4 cross in the bands. Demand counts the
# fill and store buses of every bus half west of the cut, plus about 100 control wires.
set bands [expr {$core_height - $macro_height}]
set tracks_m2 [expr {int($bands / [um [layer_pitch M2]])}]
set tracks_m4 [expr {int($bands / [um [layer_pitch M4]])}]
set tracks_m6 [expr {int($core_height / [um [layer_pitch M6]])}]
set usable [expr {int($tracks_m2 * (1 - [dict get $routing_reserve M2]) \
                    + $tracks_m4 * (1 - [dict get $routing_reserve M4]) \
                    + $tracks_m6 * (1 - [dict get $routing_reserve M6]))}]
puts "track budget across the macro columns (horizontal wires)"
puts [format "  %-16s %6s %6s %6s %7s %7s %7s" column M2 M4 M6 total usable demand]
foreach column $columns {
  lassign $column x0 x1
  set halves {}
  foreach k {0 1 2 3} {
    if {[lindex [dict get $channel $k] 1] <= $x0 + 0.1} {
      dict set halves [expr {$k % 2}] 1
    }
  }
  set demand [expr {[dict size $halves] * (256 + 256 + 32) + 100}]
  puts [format "  x %6.1f-%6.1f %6d %6d %6d %7d %7d %7d" $x0 $x1 $tracks_m2 $tracks_m4 $tracks_m6 \
    [expr {$tracks_m2 + $tracks_m4 + $tracks_m6}] $usable $demand]
  if {$demand > $usable} {
    puts "  warning: demand exceeds the usable tracks at x $x0"
  }
}

# Bus names, low bit first
proc bits {name msb {lsb 0}} {
  set names {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spread pins evenly along an edge, alternating between layers
suppress_message PPL 70
proc place_edge_pins {names edge layers from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      south {set location [list $position 0]; set size [list $width 0.5]}
      north {set location [list $position $::die_uy]; set size [list $width 0.5]}
      west {set location [list 0 $position]; set size [list 0.5 $width]}
      east {set location [list $::die_ux $position]; set size [list 0.5 $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# Place the LSU and VRF sector pins over their tile channels
# Each mask bit sits beside its byte, and the low half lies over the west macro.
foreach k {0 1 2 3} {
  set store_pins {}
  for {set b 0} {$b < 32} {incr b} {
    lappend store_pins "lsu_req_mask\[[expr {32 * $k + $b}]\]"
    set store_pins [concat $store_pins [bits lsu_req_data [expr {256 * $k + 8 * $b + 7}] [expr {256 * $k + 8 * $b}]]]
  }
  lassign [dict get $channel $k] x0 x1
  place_edge_pins $store_pins south M5 $x0 $x1
  place_edge_pins [bits vrf_rsp_data [expr {256 * $k + 255}] [expr {256 * $k}]] north M5 $x0 $x1
}

# Place the LSU and VRF control pins over the control column
lassign $control_logic x0 x1
place_edge_pins [concat lsu_req_valid lsu_req_ready [bits lsu_req_op 2] lsu_req_scope \
                   [bits lsu_req_id 7] [bits lsu_req_addr 32]] south M5 $x0 $x1
place_edge_pins [concat vrf_rsp_valid vrf_rsp_ready [bits vrf_rsp_id 7]] north M5 $x0 $x1

# Place clocks, resets, APB and scan on the west edge, clocks in the middle
set west_pins {}
for {set i 0} {$i < 16} {incr i} {
  lappend west_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend west_pins scan_en core_rst_n core_clk apb_clk apb_rst_n apb_psel apb_penable apb_pwrite
set west_pins [concat $west_pins [bits apb_paddr 11] [bits apb_pwdata 31] [bits apb_prdata 31] apb_pready apb_pslverr]
place_edge_pins $west_pins west {M4 M6} $core_ly $core_uy

# Place the L2 link on the east edge over its full height
# Each data bit of the fill and store beats sits beside the other, with the mask
# bit after its byte. The control pins lie in the middle.
proc lane_pins {from to} {
  set names {}
  for {set i $from} {$i < $to} {incr i} {
    lappend names "l2_fill_data\[$i\]" "l2_req_data\[$i\]"
    if {$i % 8 == 7} {
      lappend names "l2_req_mask\[[expr {$i / 8}]\]"
    }
  }
  return $names
}
set east_pins [concat [lane_pins 0 256] \
  l2_req_valid l2_req_credit l2_req_op [bits l2_req_addr 32] [bits l2_req_sectors 3] \
  [bits l2_req_mshr 2] l2_req_half l2_req_last l2_req_scope l2_fill_valid l2_fill_credit \
  [bits l2_fill_mshr 2] l2_fill_half l2_ack_valid l2_ack_scope l2_link_up \
  [lane_pins 256 512]]
place_edge_pins $east_pins east {M4 M6} $core_ly $core_uy

# Every port must have an edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

# Insert taps and end caps
# Every row segment ends in a tap, so short rows beside the macros are covered too.
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && ($tap_master eq "" || [string match *_R [$master getName]])} {
      set tap_master [$master getName]
    }
  }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check the tap distance along every row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [list [$box yMin] [$box xMin]] [list [$box xMin] [$box xMax]]
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst 0
dict for {key span} $rows {
  lassign $span x0 x1
  set row_taps {}
  foreach tap [expr {[dict exists $taps [lindex $key 0]] ? [dict get $taps [lindex $key 0]] : {}}] {
    if {$tap >= $x0 && $tap <= $x1} {
      lappend row_taps $tap
    }
  }
  if {[llength $row_taps] == 0} {
    error "floorplan: row at [um [lindex $key 0]] from [um $x0] has no tap"
  }
  set row_taps [lsort -real $row_taps]
  set distance [expr {max([lindex $row_taps 0] - $x0, $x1 - [lindex $row_taps end])}]
  foreach a [lrange $row_taps 0 end-1] b [lrange $row_taps 1 end] {
    set distance [expr {max($distance, ($b - $a) / 2)}]
  }
  set worst [expr {max($worst, $distance)}]
}
puts [format "rows %d, taps %d, farthest point from a tap in its row %.1f um" \
  [dict size $rows] [llength [concat {*}[dict values $taps]]] [um $worst]]
if {[um $worst] > 30} {
  error "floorplan: a row has a point more than 30 um from a tap"
}

check_constraints
write_stage 2_floorplan
