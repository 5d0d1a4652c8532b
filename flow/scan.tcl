proc iterm_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc has_mterms {master names} {
  foreach name $names {
    if {[$master findMTerm $name] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# plain flops become scan flops, and every clock gate takes its test enable
# from the scan enable; flops with an asynchronous reset keep their cells
proc scan_replace {scan_cell enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_cell]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set test_pin [$inst findITerm SE]
      if {[$test_pin getNet] ne $enable_net} {
        $test_pin disconnect
        $test_pin connect $enable_net
      }
      continue
    }
    if {![has_mterms $master {D CLK QN}] || [has_mterms $master RESETN] || [has_mterms $master SI]} {
      continue
    }
    if {![string match DFFH* $name]} {
      error "scan_replace: [$inst getName] is a $name, which has no rising-edge scan twin"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [iterm_net $inst $pin]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr replaced
  }
  puts "scan_replace: $replaced flops replaced by $scan_cell"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a register's clock pin, through buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [iterm_net $inst CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [iterm_net $inst A]
    } else {
      return ""
    }
  }
  return ""
}

# the register whose output reaches this net through buffers and inverters
proc source_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[has_mterms [$inst getMaster] {D CLK}]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return NULL
    }
    set net [iterm_net $inst A]
  }
  return NULL
}

# the clocks of the registers in a net's fan-in cone
proc fanin_clocks {net} {
  global fanin_memo
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists fanin_memo($net)]} {
    return $fanin_memo($net)
  }
  set fanin_memo($net) {}
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[has_mterms $master {D CLK}]} {
    set clocks [list [clock_port [$inst findITerm CLK]]]
  } elseif {[string match ICG* [$master getName]]} {
    set clocks {}
  } else {
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend clocks {*}[fanin_clocks [$iterm getNet]]
      }
    }
    set clocks [lsort -unique $clocks]
  }
  set fanin_memo($net) $clocks
  return $clocks
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order by bands from north to south, alternating direction in each band
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [dict get $unit center] x y
    set row [expr {-int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# stitch the chains of each clock by placement; a synchronizer's second stage
# follows its first, so that no chain ends on a first stage
proc scan_stitch {chains scan_cell order_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(2.7 * $dbu)}]

  # scan flops by clock
  set domain {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
  }

  # synchronizer first stages take their data from another clock
  set first {}
  foreach name [dict keys $domain] {
    set inst [$block findInst $name]
    set clocks [fanin_clocks [iterm_net $inst D]]
    set foreign [lsearch -all -inline -not -exact $clocks [dict get $domain $name]]
    if {[llength [lsearch -all -inline -not -exact $foreign {}]]} {
      dict set first $name 1
    }
  }

  # the second stage of each synchronizer
  set second {}
  foreach name [dict keys $domain] {
    set inst [$block findInst $name]
    set source [source_register [iterm_net $inst D]]
    if {$source eq "NULL"} continue
    set source_name [$source getName]
    if {[dict exists $first $source_name] && ![dict exists $second $source_name]} {
      dict set second $source_name $name
    }
  }

  # units of one flop, or a synchronizer pair placed at its first stage
  set paired {}
  dict for {name following} $second {
    dict set paired $following 1
  }
  set units {}
  dict for {name clock} $domain {
    if {[dict exists $paired $name]} continue
    set members [list $name]
    if {[dict exists $second $name]} {
      lappend members [dict get $second $name]
    }
    dict lappend units $clock [dict create members $members center [inst_center [$block findInst $name]]]
  }

  set channel [open $order_file w]
  set index 0
  foreach {clock count} $chains {
    if {![dict exists $units $clock]} {
      error "scan_stitch: no scan flops on $clock"
    }
    set clock_units [dict get $units $clock]
    set total 0
    foreach unit $clock_units {
      incr total [llength [dict get $unit members]]
    }

    # strips from west to east, equal in flops
    set by_x [lsort -integer -command {apply {{a b} {
      expr {[lindex [dict get $a center] 0] - [lindex [dict get $b center] 0]}
    }}} $clock_units]
    set strips {}
    set strip {}
    set filled 0
    set chain 0
    foreach unit $by_x {
      lappend strip $unit
      incr filled [llength [dict get $unit members]]
      if {$chain < $count - 1 && $filled >= ($chain + 1) * $total / double($count)} {
        lappend strips $strip
        set strip {}
        incr chain
      }
    }
    lappend strips $strip

    foreach strip $strips {
      set order {}
      foreach unit [serpentine $strip $band] {
        lappend order {*}[dict get $unit members]
      }
      scan_connect_chain $order "scan_in\[$index\]" "scan_out\[$index\]"
      puts $channel "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order]"
      foreach name $order {
        puts $channel "  $name"
      }
      puts "scan_stitch: chain $index on $clock, [llength $order] flops"
      incr index
    }
  }
  close $channel
  remove_dangling_drivers
}

proc scan_connect_chain {order in_port out_port} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_port]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_bterm connect $net
  }
  foreach name $order {
    set inst [$block findInst $name]
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [iterm_net $inst QN]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  set out_bterm [$block findBTerm $out_port]
  $out_bterm disconnect
  $out_bterm connect $net
}

# ties and buffers that drove the scan outputs before stitching
proc remove_dangling_drivers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} continue
      if {[$inst isDoNotTouch]} continue
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          $iterm disconnect
          if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# read a chain order file as {index {clock in out names}}
proc read_chains {order_file} {
  set channel [open $order_file]
  set chains {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+$} $line -> index clock in_port out_port]} {
      dict set chains $index [list $clock $in_port $out_port {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict with chains {
        lset $index 3 [concat [lindex [set $index] 3] [list $name]]
      }
    }
  }
  close $channel
  return $chains
}

# reorder each chain by the leaves of the built tree, leaves in serpentine
# order and flops in serpentine order within a leaf, keeping each chain's
# flops, its port buffers and each synchronizer pair
proc scan_order_by_leaf {in_file out_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(2.7 * $dbu)}]
  set chains [read_chains $in_file]
  set channel [open $out_file w]
  dict for {index chain} $chains {
    lassign $chain clock in_port out_port names

    # units: a flop, or a synchronizer pair that stays in order
    set units {}
    set skip 0
    foreach name $names next [lrange $names 1 end] {
      if {$skip} {
        set skip 0
        continue
      }
      set members [list $name]
      if {$next ne ""} {
        set source [source_register [iterm_net [$block findInst $next] D]]
        if {$source ne "NULL" && [$source getName] eq $name} {
          lappend members $next
          set skip 1
        }
      }
      set inst [$block findInst $name]
      set leaf [net_driver [iterm_net $inst CLK]]
      set leaf [expr {$leaf eq "NULL" ? "port" : [[$leaf getInst] getName]}]
      dict lappend units $leaf [dict create members $members center [inst_center $inst]]
    }

    # leaves by the centre of their flops
    set leaves {}
    dict for {leaf leaf_units} $units {
      set x 0
      set y 0
      foreach unit $leaf_units {
        lassign [dict get $unit center] unit_x unit_y
        incr x $unit_x
        incr y $unit_y
      }
      set count [llength $leaf_units]
      lappend leaves [dict create members $leaf center [list [expr {$x / $count}] [expr {$y / $count}]]]
    }
    set order {}
    foreach leaf [serpentine $leaves $band] {
      foreach unit [serpentine [dict get $units [dict get $leaf members]] $band] {
        lappend order {*}[dict get $unit members]
      }
    }
    if {[lsort $order] ne [lsort $names]} {
      error "scan_order_by_leaf: chain $index lost flops"
    }

    # the port side nets stay, so that the port buffers keep their places
    set first_net [iterm_net [$block findInst [lindex $names 0]] SI]
    set out_net [[$block findBTerm $out_port] getNet]
    set out_driver [[net_driver $out_net] getInst]
    set previous $first_net
    foreach name $order {
      set inst [$block findInst $name]
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [iterm_net $inst QN]
    }
    if {[string match BUF* [[$out_driver getMaster] getName]]} {
      set pin [$out_driver findITerm A]
      $pin disconnect
      $pin connect $previous
    } else {
      [$block findBTerm $out_port] disconnect
      [$block findBTerm $out_port] connect $previous
    }

    puts $channel "chain $index $clock $in_port $out_port [llength $order]"
    foreach name $order {
      puts $channel "  $name"
    }
    puts "scan_order_by_leaf: chain $index on $clock, [llength $order] flops, [dict size $units] leaves"
  }
  close $channel
  remove_dangling_drivers
}
