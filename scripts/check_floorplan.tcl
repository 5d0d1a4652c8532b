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

# the plan's targets; the placed margin allows for port and repair buffers
set target_utilization 58.0
set floorplan_margin 1.0
set placed_margin 8.0
set top_signal_layer M5
set supply_pin_layer M6
set chain_total 4
set middle_band 0.10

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

# flops: scan cells, or reset synchronizers out of the chains
set scan_flops {}
foreach inst [$block getInsts] {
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

# routing layers up to M5, supplies above
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach layer [concat $signal_layers $clock_layers] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    fail "routing layer setting $layer lies above $top_signal_layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
