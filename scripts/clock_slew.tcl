set check clock_slew
source scripts/flat_design.tcl
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# clock-path limits as the timer holds them, from every file the SDC sources
set written $logs/constraints_${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set limits {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_max_transition\s.*-clock_path\s+(?:-(?:rise|fall)\s+)*([0-9.]+)\s+\[get_clocks \{?([^\]\}]*)\}?\]} $line -> value names]} {
    foreach clock [get_clocks $names] {
      set name [get_name $clock]
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
}
close $channel
if {![dict size $limits]} {
  puts "FAIL clock slew $mode $corner: no clock-path slew limit in $sdc"
  exit 1
}
if {!$::clock_tree_built} {
  puts "FAIL clock slew $mode $corner: the clocks are ideal, so there is no tree to measure"
  exit 1
}

# kinds of cell on a clock network, with the clock ports of those that end
# it. A cell with a setup check and a combinational arc is an integrated
# clock gate, and any other logic that passes a clock is counted as a mux
set cells {}
proc cell_kind {cell} {
  global cells
  set name [$cell name]
  if {![dict exists $cells $name]} {
    set roles {}
    set clock_ports {}
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      lappend roles $role
      if {$role in {setup hold "Reg Clk to Q" "Latch En to Q"}} {
        lappend clock_ports [[$arcs from] bus_name]
      }
    }
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set kind buffer
    } elseif {"setup" in $roles && "combinational" in $roles} {
      set kind gate
    } elseif {"combinational" in $roles} {
      set kind mux
    } elseif {[llength $clock_ports]} {
      set kind sink
    } else {
      set kind other
    }
    dict set cells $name [list $kind [lsort -unique $clock_ports]]
  }
  return [lindex [dict get $cells $name] 0]
}

# the netlist's sinks and clock gates, and the timer's own clock network,
# which the walks below must cover pin for pin. A memory can have a clock
# that only its checks use (the register file's write clock), which
# all_registers leaves out
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks $pin 1
}
set gates {}
set timed {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  set kind [expr {$cell eq "NULL" ? "other" : [cell_kind $cell]}]
  if {$kind eq "gate"} {
    lappend gates $instance
  }
  set instance_pins [$instance pin_iterator]
  while {[$instance_pins has_next]} {
    set pin [$instance_pins next]
    if {$kind eq "sink" && [get_property $pin lib_pin_name] in [lindex [dict get $cells [$cell name]] 1]} {
      dict set sinks $pin 1
    }
    if {![sta::is_clock $pin]} continue
    foreach clock [get_property $pin clocks] {
      dict set timed [get_name $clock] $pin 1
    }
  }
  $instance_pins finish
}

proc pin_kind {pin} {
  global sinks
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[dict exists $sinks $pin]} {
    return sink
  }
  set kind [cell_kind [[$pin instance] liberty_cell]]
  return [expr {$kind eq "sink" ? "other" : $kind}]
}

# slew at every pin of each clock's network in this mode
set walked {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set sources [get_property [get_clocks $clock] sources]
  if {![llength $sources]} continue
  if {![dict exists $limits $clock]} {
    fail "clock slew $mode $corner $clock: no clock-path slew limit"
    continue
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "clock slew $mode $corner $clock: the clock is ideal"
    continue
  }
  set limit [dict get $limits $clock]
  set pins {}
  foreach source $sources {
    foreach pin [clock_network $source {} 1] {
      dict set pins $pin 1
      dict set walked $pin 1
    }
  }

  set counts {sink 0 buffer 0 gate 0 mux 0 other 0 port 0}
  set over {}
  set worst -1.0
  set worst_pin ""
  foreach pin [dict keys $pins] {
    set kind [pin_kind $pin]
    dict incr counts $kind
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      fail "clock slew $mode $corner $clock: [get_full_name $pin] has no slew"
      continue
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin] $kind]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "[get_full_name $pin] ($kind)"
    }
  }
  set read [format "%d sink clock pins, %d buffer and inverter pins, %d clock gate pins, %d mux pins, %d ports" \
    {*}[lmap kind {sink buffer gate mux port} {dict get $counts $kind}]]
  if {[dict get $counts other]} {
    append read ", [dict get $counts other] other pins"
  }
  # the clock gates come with the netlist, so only a buffer or inverter
  # shows that a tree was built
  if {![dict get $counts buffer]} {
    fail "clock slew $mode $corner $clock: no tree, no buffer or inverter on its network"
  }
  set figures [format "clock slew %s %s %s: worst %.1f ps at %s, limit %.1f ps, %d of %d pins over (%s)" \
    $mode $corner $clock $worst $worst_pin $limit [llength $over] [dict size $pins] $read]
  if {[llength $over]} {
    set kinds_over {}
    foreach entry $over {
      dict incr kinds_over [lindex $entry 2]
    }
    append figures ", over by kind: [join [lmap {kind count} $kinds_over {string cat "$count " $kind}] {, }]"
    fail $figures
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
      puts [format "  over %6.1f ps at %s (%s)" {*}$entry]
    }
  } else {
    puts "PASS $figures"
  }

  set unwalked 0
  if {[dict exists $timed $clock]} {
    foreach pin [dict keys [dict get $timed $clock]] {
      if {![dict exists $pins $pin]} {
        incr unwalked
      }
    }
  }
  set untimed 0
  foreach pin [dict keys $pins] {
    if {![$pin is_top_level_port] && ![dict exists $timed $clock $pin]} {
      incr untimed
    }
  }
  if {$unwalked || $untimed} {
    fail "clock slew $mode $corner $clock: $unwalked pins of the timer's clock network were not walked, $untimed walked pins are not on it"
  }
}

# the walks against the netlist
# a clock pin tied off, as on a spare flip-flop, belongs to no tree
set sinks_walked 0
set tied 0
set on_memories 0
set in_partitions 0
foreach pin [dict keys $sinks] {
  if {[dict exists $walked $pin]} {
    incr sinks_walked
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
    incr on_memories
  }
  if {[regexp {^u_link\d/} [get_full_name $pin]]} {
    incr in_partitions
  }
}
set gates_walked 0
set gates_tied 0
foreach instance $gates {
  set gate_pins 0
  set clock_tied 0
  set clock_ports [lindex [dict get $cells [[$instance liberty_cell] name]] 1]
  set instance_pins [$instance pin_iterator]
  while {[$instance_pins has_next]} {
    set pin [$instance_pins next]
    if {[dict exists $walked $pin]} {
      incr gate_pins
    } elseif {[get_property $pin lib_pin_name] in $clock_ports && [sta::pin_sim_logic_value $pin] in {0 1}} {
      set clock_tied 1
    }
  }
  $instance_pins finish
  if {$gate_pins >= 2} {
    incr gates_walked
  } elseif {$clock_tied} {
    incr gates_tied
  }
}
set timed_pins {}
dict for {clock pins} $timed {
  set timed_pins [dict merge $timed_pins $pins]
}
set timed_walked 0
foreach pin [dict keys $timed_pins] {
  if {[dict exists $walked $pin]} {
    incr timed_walked
  }
}
set figures [format "clock slew %s %s netlist: %d of %d sink clock pins walked (%d on memories, %d inside partitions, %d tied off), %d of %d clock gates walked through (%d tied off), %d of %d pins on the timer's clock networks walked" \
  $mode $corner $sinks_walked [dict size $sinks] $on_memories $in_partitions $tied \
  $gates_walked [llength $gates] $gates_tied $timed_walked [dict size $timed_pins]]
if {$sinks_walked + $tied < [dict size $sinks] || $gates_walked + $gates_tied < [llength $gates] || $timed_walked < [dict size $timed_pins]} {
  fail $figures
} else {
  puts "PASS $figures"
}

if {$failures} {
  puts "clock_slew $level $mode $corner: $failures failures"
  exit 1
}
puts "clock_slew $level $mode $corner: pass"
