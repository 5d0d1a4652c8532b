# the net at the top of a buffered clock branch, through the tree's buffers
proc clock_branch_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [iterm_net $inst A]
  }
}

# a placed clock buffer on a new clock net, which it returns
proc clock_buffer {name master source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# memory clock pins leave their nets before the tree is built, so that the
# tree builder does not put them on a macro tree of their own
proc detach_memory_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "detach_memory_clocks: [llength $detached] clock pins"
  return $detached
}

# each memory gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf of the register tree that grew from its
# former net, so that it is clocked at the depth of the flops
proc attach_memory_clocks {detached buffer_cell} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![has_mterms [$inst getMaster] {D CLK}]} continue
    set net [iterm_net $inst CLK]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf [$driver getInst]
    dict set leaves [$net getName] [list [[clock_branch_root $net] getName] [inst_center $leaf] [iterm_net $leaf A]]
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffers {}
  foreach item $detached {
    lassign $item iterm root_name
    set memory [$iterm getInst]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {![dict exists $buffers [$memory getName]]} {
      set best ""
      set best_distance 0
      dict for {leaf info} $leaves {
        lassign $info leaf_root center parent
        if {$leaf_root ne $root_name} continue
        set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $parent
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "attach_memory_clocks: no leaf of $root_name for [$memory getName]"
      }
      set net [clock_buffer "clkbuf_memory_[dict size $buffers]" $master $best [expr {$x - [$master getWidth]}] $y]
      dict set buffers [$memory getName] $net
      puts [format "attach_memory_clocks: %s fed from %s, whose nearest leaf is %.1f um from its pin" \
        [$memory getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
    $iterm connect [dict get $buffers [$memory getName]]
  }
}

# hold repair with a margin for the flat view; where the level names delay
# cells for hold, they are free for this repair alone
proc repair_hold {} {
  global hold_margin hold_buffer_percent hold_cells dont_use
  if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $dont_use
}

# a flip-flop or latch of the kit, by its master's name
proc is_register_master {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]
}

# Clock nets above the leaves (no flip-flop, latch, memory or partition
# among their loads) whose global route runs mostly below the clock layers,
# as the guides give it: a box longer than one routing cell counts with its
# length, and the one-cell boxes of pin access do not. Returns
# {name below above} in um.
proc clock_nets_below_layers {clock_layers} {
  set tech [ord::get_db_tech]
  set low [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
  set high [[$tech findLayer [lindex $clock_layers end]] getRoutingLevel]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [is_register_master $master]} {
        set leaf 1
        break
      }
    }
    if {$leaf} continue
    set below 0.0
    set above 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set long [expr {max([$box dx], [$box dy])}]
      if {$long <= min([$box dx], [$box dy])} continue
      set level [[$guide getLayer] getRoutingLevel]
      if {$level >= $low && $level <= $high} {
        set above [expr {$above + $long / $dbu}]
      } elseif {$level > 0 && $level < $low} {
        set below [expr {$below + $long / $dbu}]
      }
    }
    if {$below > $above} {
      lappend found [list [$net getName] $below $above]
    }
  }
  return $found
}

# the slowest input pins of the clock networks other than flip-flop and
# latch clock pins (buffers, inverters, gates, muxes, memory and partition
# clock pins), as the current parasitics give them, the worst corner's
proc worst_clock_tree_inputs {count} {
  set rows {}
  set unfound {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_register_master [[$iterm getInst] getMaster]]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
      }
      if {[llength $pin] != 1} {
        lappend unfound $name
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} {
        lappend rows [list $slew $name [$net getName]]
      }
    }
  }
  if {[llength $unfound]} {
    puts "worst_clock_tree_inputs: [llength $unfound] clock net input pins not found by the timer and not read, [lindex $unfound 0] the first"
  }
  return [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]]
}
