source flow/setup.tcl
source flow/scan.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  puts "check_floorplan: $failures failures"
  exit [expr {$failures > 0}]
}

# the plan's targets; the placed margin allows for port and repair buffers
set target_utilization 58.0
set floorplan_margin 1.0
set placed_margin 8.0
set top_signal_layer [dict get {psw_link M5 psw_top M7} $top]
set supply_pin_layer M6
set chain_total 4
set middle_band 0.10
set channel_limit 10.0
set region_fill_minimum 5.0

# channels between macros and partitions
# A gap that the floorplan's logic regions cover may be wider than the
# plain channel limit. The die edge is not a hard object, so the side bands
# are not channels.
set hard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend hard [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set regions {}
set property [odb::dbStringProperty_find $block logic_regions]
if {$property ne "NULL"} {
  foreach {name box} [$property getValue] {
    if {[llength $box] != 4 || [catch {lmap value $box {expr {round($value * $dbu)}}} scaled]} {
      fail "logic region $name has no box of four coordinates"
      continue
    }
    dict set regions $name $scaled
  }
}

proc overlaps {x0 y0 x1 y1 box} {
  lassign [lrange $box end-3 end] bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1}]
}

# the gap is cut at every region edge, and each piece must lie in a region
proc covered {x0 y0 x1 y1 boxes} {
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach x [list $bx0 $bx1] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
    foreach y [list $by0 $by1] {
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set x [expr {($xa + $xb) / 2.0}]
      set y [expr {($ya + $yb) / 2.0}]
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

set gaps 0
foreach first $hard {
  lassign $first first_name ax0 ay0 ax1 ay1
  foreach second $hard {
    lassign $second second_name bx0 by0 bx1 by1

    # the gap east of the first object, or north of it
    set found {}
    if {$bx0 >= $ax1 && max($ay0, $by0) < min($ay1, $by1)} {
      lappend found [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}] [expr {$bx0 - $ax1}]]
    }
    if {$by0 >= $ay1 && max($ax0, $bx0) < min($ax1, $bx1)} {
      lappend found [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0 [expr {$by0 - $ay1}]]
    }
    foreach gap $found {
      lassign $gap x0 y0 x1 y1 width
      if {$width == 0} continue
      set blocked 0
      foreach other $hard {
        if {[lindex $other 0] ni [list $first_name $second_name] && [overlaps $x0 $y0 $x1 $y1 $other]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      incr gaps
      set figures [format "%s to %s: %.3f um" $first_name $second_name [expr {double($width) / $dbu}]]
      set names [dict keys [dict filter $regions script {name box} {overlaps $x0 $y0 $x1 $y1 $box}]]
      if {[covered $x0 $y0 $x1 $y1 [dict values $regions]]} {
        puts "channel $figures, in logic region [join $names { and }]"
      } elseif {$width > $channel_limit * $dbu} {
        fail "plain channel $figures (limit $channel_limit um)"
      } else {
        puts "PASS plain channel $figures (limit $channel_limit um)"
      }
    }
  }
}
puts "channels: $gaps between [llength $hard] macros and partitions, [dict size $regions] logic regions"

# fill of each logic region, taps and fill cells aside
# A channel that holds only repeaters stays below the minimum fill.
set region_rows {}
set region_cells {}
dict for {name box} $regions {
  dict set region_rows $name 0.0
  dict set region_cells $name 0.0
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      dict set region_rows $name [expr {[dict get $region_rows $name] + double($width) * $height}]
    }
  }
}
if {[dict size $regions]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[string match DECAP* [$master getName]]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    dict for {name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set region_cells $name [expr {[dict get $region_cells $name] + double([$cell getDX]) * [$cell getDY]}]
        break
      }
    }
  }
}
dict for {name rows} $region_rows {
  set cells [dict get $region_cells $name]
  set fill [expr {$rows > 0 ? 100 * $cells / $rows : 0.0}]
  set figures [format "logic region %s: %.1f um2 of cells on %.1f um2 of rows, %.1f%% (minimum %.1f%%)" \
    $name [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] $fill $region_fill_minimum]
  if {$fill < $region_fill_minimum} {
    fail $figures
  } else {
    puts "PASS $figures"
  }
}

# routing layers, supplies aside
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach layer [concat $signal_layers $clock_layers] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    fail "routing layer setting $layer lies above $top_signal_layer"
  }
}
set decoder [odb::dbWireDecoder]
set via_opcodes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $via_opcodes} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
puts "routing layers: signal $signal_layers, clock $clock_layers, up to $top_signal_layer"

# the sections below hold the partition's own targets
if {$top ne "psw_link"} {
  puts "$top: utilization, keep-out, pin side, macro and scan chain sections not run, since their targets are the partition's"
  finish
}

# utilization, as set and as placed
if {abs(100 * $core_utilization - $target_utilization) > 1e-6} {
  fail "utilization setting [expr {100 * $core_utilization}]% differs from $target_utilization%"
}
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  fail "utilization at floorplan is not recorded"
  set planned 0.0
} else {
  set planned [$property getValue]
}
if {abs($planned - $target_utilization) > $floorplan_margin} {
  fail [format "utilization at floorplan %.1f%% is outside %.1f%% +/- %.1f" $planned $target_utilization $floorplan_margin]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set placed [expr {100 * $area / (double([$core dx]) * [$core dy])}]
if {abs($placed - $target_utilization) > $placed_margin} {
  fail [format "utilization placed %.1f%% is outside %.1f%% +/- %.1f" $placed $target_utilization $placed_margin]
}
puts [format "utilization: %.1f%% at floorplan, %.1f%% placed" $planned $placed]

# keep-outs, as declared in the settings
set blockages [llength [$block getBlockages]]
if {$blockages != [llength $keepouts]} {
  fail "keep-outs: $blockages placement blockages against [llength $keepouts] declared"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      fail "keep-out at [$box xMin] [$box yMin] holds [$inst getName]"
    }
  }
}

# pin sides and layers: the recovered clock domain's ports face south,
# the core side faces north
set die [$block getDieArea]
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name is not placed"
    continue
  }
  lassign $place layer x y
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      fail "pin $name is on $layer, not $supply_pin_layer"
    }
    continue
  }
  set side [expr {[string match rx_* $name] ? "south" : "north"}]
  set edge_y [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
  if {abs($y - $edge_y) > $dbu} {
    fail "pin $name is not on the $side edge"
  }
  if {$layer ne $pin_layer_vertical} {
    fail "pin $name is on $layer, not $pin_layer_vertical"
  }
}
foreach {name side} {rx_clk south core_clk north} {
  lassign [pin_place [$block findBTerm $name]] layer x y
  set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  if {$offset > $middle_band / 2} {
    fail [format "pin %s lies %.0f%% of the %s edge from its middle" $name [expr {100 * $offset}] $side]
  }
}
foreach bus {rx_data cell_payload} {
  set previous ""
  for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
    lassign [pin_place [$block findBTerm "$bus\[$bit\]"]] layer x y
    if {$previous ne "" && $x >= $previous} {
      fail "pin $bus\[$bit\] breaks the bus's order from west to east"
      break
    }
    set previous $x
  }
}

# macros: this partition has none
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    fail "macro [$inst getName] ([$inst getOrient]) is not in the floorplan"
  }
}

# flops: scan cells, or reset synchronizers out of the chains. Spare
# flops are tied off and join no chain
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $scan_cell} {
    dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]]
  } elseif {[has_mterms $master {D CLK}] && ![has_mterms $master RESETN]} {
    fail "flop [$inst getName] is a $name, not a scan cell"
  }
}

# the input port behind a pin, through buffers
proc input_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [iterm_net [$driver getInst] A]
  }
  return ""
}

# every test enable reaches the scan_en port
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ne $scan_cell && ![string match ICG* $name]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[input_port [$inst findITerm SE]] ne "scan_en"} {
    fail "test enable of [$inst getName] does not come from scan_en"
  }
}

# chains from the order file, held to the database's connections
set chains {}
set channel [open $::env(CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock in_port out_port length]} {
    dict set chains $index [dict create clock $clock in $in_port out $out_port flops {}]
  } elseif {[string trim $line] ne ""} {
    set chain [dict get $chains $index]
    dict lappend chain flops [string trim $line]
    dict set chains $index $chain
  }
}
close $channel
if {[dict size $chains] != $chain_total} {
  fail "[dict size $chains] chains, not $chain_total"
}
set planned_chains 0
foreach {clock count} $scan_chains {
  incr planned_chains $count
}
if {$planned_chains != $chain_total} {
  fail "settings plan $planned_chains chains, not $chain_total"
}
set seen {}
set lengths {}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set clocks {}
  foreach name $flops {
    if {![dict exists $scan_flops $name]} {
      fail "chain $index holds $name, which is not a scan flop"
      continue
    }
    dict set clocks [dict get $scan_flops $name] 1
    if {[dict exists $seen $name]} {
      fail "flop $name is in chains [dict get $seen $name] and $index"
    }
    dict set seen $name $index
  }
  if {[dict size $clocks] > 1} {
    fail "chain $index mixes [join [dict keys $clocks] { and }]"
  }
  dict lappend lengths [lindex [dict keys $clocks] 0] [llength $flops]

  # stitched in the order given, from scan_in to scan_out, buffers aside
  set previous ""
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {$previous eq ""} {
      set stitched [expr {[input_port [$inst findITerm SI]] eq [dict get $chain in]}]
    } else {
      set source [source_register [iterm_net $inst SI]]
      set stitched [expr {$source ne "NULL" && [$source getName] eq $previous}]
    }
    if {!$stitched} {
      fail "chain $index is not stitched into $name in the order given"
      break
    }
    set previous $name
  }
  set out_driver [source_register [[$block findBTerm [dict get $chain out]] getNet]]
  if {$out_driver eq "NULL" || [$out_driver getName] ne [lindex $flops end]} {
    fail "chain $index does not end on [dict get $chain out]"
  }

  # a synchronizer's first stage takes data from another clock
  set last [$block findInst [lindex $flops end]]
  if {$last ne "NULL"} {
    set own [dict get $scan_flops [$last getName]]
    foreach clock [fanin_clocks [iterm_net $last D]] {
      if {$clock ne "" && $clock ne $own} {
        fail "chain $index ends on [$last getName], a synchronizer's first stage"
        break
      }
    }
  }
}
if {[dict size $seen] != [dict size $scan_flops]} {
  fail "[expr {[dict size $scan_flops] - [dict size $seen]}] scan flops are in no chain"
}
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 2} {
    fail "chains on $clock differ by $spread flops ([join $counts {, }])"
  }
  puts "chains on $clock: [join $counts {, }] flops"
}

finish
