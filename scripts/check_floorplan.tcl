# Floorplan and scan check

set back_dir $::env(BACK_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$back_dir/6_placed.odb"}]
set chain_file $back_dir/chains.txt
set flow_dir [file join [file dirname [info script]] .. flow]
set failures 0

proc result {ok name detail} {
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Read a plain setting of a flow script
proc setting {script name} {
  set file [open $script]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "check: no setting $name in $script"
  }
  return $value
}

puts "reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization of cells, taps and macros over the core
# The 52% target applies once the outline is set at RTL freeze, so the bound is loose here.
set utilization_limit 70.0

# Leave out fill, which only a routed database holds
set area 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
result [expr {$utilization < $utilization_limit}] utilization \
  [format "%.1f%% of the core (bound %.0f%%)" $utilization $utilization_limit]

# Data macros by bank and half
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {bank(\d)\D.*(?:^|[^a-z])(lo|hi)(?:[^a-z]|$)} [$inst getName] -> bank half]} {
    error "check: cannot tell bank and half of [$inst getName]"
  }
  dict set macros $bank $half $inst
}
result [expr {[dict size $macros] == 4}] data_macros "[dict size $macros] banks of two macros"

# Macro orientation, low half west and turned R180, high half east and mirrored MX
foreach bank [lsort [dict keys $macros]] {
  set lo [dict get $macros $bank lo]
  set hi [dict get $macros $bank hi]
  set ok [expr {[$lo getOrient] eq "R180" && [$hi getOrient] eq "MX" \
                  && [[$lo getBBox] xMax] < [[$hi getBBox] xMin]}]
  result $ok "macro orientation" "bank $bank: lo [$lo getOrient] at x [um [[$lo getBBox] xMin]], hi [$hi getOrient] at x [um [[$hi getBBox] xMin]]"
}

# Keep-outs, no cell and no row over a macro column with its halo, bands and gaps
set halo [setting $flow_dir/floorplan.tcl macro_halo]
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                [concat {*}[lmap bank [dict keys $macros] {dict values [dict get $macros $bank]}]]] {
  set x0 [expr {[[$inst getBBox] xMin] - round($halo * $dbu)}]
  set x1 [expr {[[$inst getBBox] xMax] + round($halo * $dbu)}]
  if {[llength $columns] > 0 && $x0 <= [lindex $columns end 1] + round(0.1 * $dbu)} {
    lset columns end 1 $x1
  } else {
    lappend columns [list $x0 $x1]
  }
}
proc in_column {box} {
  foreach column $::columns {
    if {[$box xMin] < [lindex $column 1] && [$box xMax] > [lindex $column 0]} {
      return 1
    }
  }
  return 0
}
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [in_column [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells in [llength $columns] macro columns [lrange $intruders 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[in_column [$row getBBox]]} {
    incr rows
  }
}
result [expr {$rows == 0}] routing-bands "$rows rows over the macro columns"

# Pin sides by prefix, and each sector's data pins over its tile channel
proc edge_of {box} {
  set distances [list \
    south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    lsu_* {set edge south}
    vrf_* {set edge north}
    l2_* {set edge east}
    default {set edge west}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      if {[edge_of $box] ne $edge} {
        lappend misplaced "$name [edge_of $box]"
        continue
      }
      if {[regexp {^(lsu_req_data|vrf_rsp_data|lsu_req_mask)\[(\d+)\]$} $name -> bus bit]} {
        set bank [expr {$bit / ($bus eq "lsu_req_mask" ? 32 : 256)}]
        set x0 [[[dict get $macros $bank lo] getBBox] xMax]
        set x1 [[[dict get $macros $bank hi] getBBox] xMin]
        if {[$box xMin] < $x0 || [$box xMax] > $x1} {
          lappend misplaced "$name outside channel $bank"
        }
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" "$pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Clock domain of a flop, traced back through buffers and clock gates to a port
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      if {[set input [$driver findITerm $pin]] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A flop that samples another clock or a reset port, the first stage of a synchronizer
proc samples_crossing {inst clock} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match *_rst_n [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        if {[clock_of $driver] ne $clock} {
          return 1
        }
      } elseif {![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return 0
}

# Source of a net through the buffers that repair inserted
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # Pass through buffers, and through the hold delay cells of a routed database
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Chains, read from the chain list and traced in the database
puts "reading $chain_file"
set file [open $chain_file]
set chains {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_in scan_out length]} {
    dict set chains $chain [dict create clock $clock in $scan_in out $scan_out length $length flops {}]
  } else {
    dict with chains $chain {
      lappend flops $line
    }
  }
}
close $file
result [expr {[lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}] \
  chains "[dict size $chains] chains"
set listed {}
dict for {chain info} $chains {
  set flops [dict get $info flops]
  set clock [expr {$chain == 15 ? "apb_clk" : "core_clk"}]
  set problems {}
  if {[llength $flops] != [dict get $info length] || [llength $flops] > 1200 || [llength $flops] == 0} {
    lappend problems "[llength $flops] flops"
  }
  set source [dict get $info in]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend problems "$name is no scan flop"
      break
    }
    dict set listed $name 1
    if {[clock_of $inst] ne $clock} {
      lappend problems "$name on [clock_of $inst]"
    }
    if {[source_of [[$inst findITerm SI] getNet]] ne $source || [[$inst findITerm SE] getNet] eq "NULL"} {
      lappend problems "$name not stitched"
    }
    set source "$name/QN"
  }
  set gate [$block findInst scan_out_gate_$chain]
  set buffer [$block findInst scan_out_buffer_$chain]
  set port_net [[$block findBTerm [dict get $info out]] getNet]
  if {$gate eq "NULL" || $buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne $port_net
        || [source_of $port_net] ne "scan_out_gate_$chain/Y"
        || [source_of [[$gate findITerm A] getNet]] ne $source
        || [source_of [[$gate findITerm B] getNet]] ne "scan_en"} {
    lappend problems "[dict get $info out] not driven by the chain end gated with scan_en and buffered"
  }
  if {$inst ne "NULL" && [samples_crossing $inst $clock]} {
    lappend problems "ends on a synchronizer's first stage"
  }
  result [expr {[llength $problems] == 0}] "chain $chain" \
    "$clock, [llength $flops] flops [lrange $problems 0 3]"
}
set unlisted 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDF)} [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
    incr unlisted
  }
}
result [expr {$unlisted == 0}] "scan coverage" "[dict size $listed] flops in chains, $unlisted outside"

# Routing layers, M2 to M7 in the flow and no supply wire, guide or pin above M7
set file [open $flow_dir/common.tcl]
set text [read $file]
close $file
set ok [expr {[regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $text]}]
result $ok "routing settings" "signal M2-M7, clock M4-M7 in flow/common.tcl"
set top [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
proc above_top {layer} {
  expr {[$layer getRoutingLevel] > $::top || ([$layer getType] eq "CUT" \
          && [[$layer getUpperLayer] ne "NULL"] && [[$layer getUpperLayer] getRoutingLevel] > $::top)}
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[above_top $layer]} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
  foreach guide [$net getGuides] {
    if {[above_top [$guide getLayer]]} {
      lappend high "[$net getName] guide [[$guide getLayer] getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above_top [$box getTechLayer]]} {
        lappend high "[$bterm getName] pin [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $high] == 0}] "routing layers" "[llength $high] shapes above M7 [lrange $high 0 4]"

if {$failures > 0} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
