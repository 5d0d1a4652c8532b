# the functional clock port behind a register's clock pin; the root of each
# tree is the and-or cell of a clock mux, whose A1 input is the functional clock
proc tree_port {iterm} {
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
    if {[string match AO22* $master]} {
      set net [iterm_net $inst A1]
    } elseif {[string match ICG* $master]} {
      set net [iterm_net $inst CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [iterm_net $inst A]
    } else {
      return ""
    }
  }
  return ""
}

# the partition flow's stitching, with the top's chains numbered from
# first_chain and its domains found through the clock muxes
proc top_scan_stitch {chains first_chain scan_cell order_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(2.7 * $dbu)}]

  # scan flops by clock
  set domain {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    dict set domain [$inst getName] [tree_port [$inst findITerm CLK]]
  }

  # synchronizer first stages and the second stage that follows each
  set first {}
  set second {}
  dict for {name clock} $domain {
    set source [source_register [iterm_net [$block findInst $name] D]]
    if {$source eq "NULL"} continue
    set source_clock [tree_port [$source findITerm CLK]]
    if {$source_clock ne "" && $source_clock ne $clock} {
      dict set first $name 1
    }
  }
  dict for {name clock} $domain {
    set source [source_register [iterm_net [$block findInst $name] D]]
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

  # every scan flop goes on a chain
  dict for {clock clock_units} $units {
    if {![dict exists $chains $clock]} {
      error "top_scan_stitch: [llength $clock_units] scan flops on '$clock', which has no chain"
    }
  }

  set channel [open $order_file w]
  set index $first_chain
  foreach {clock count} $chains {
    if {![dict exists $units $clock]} {
      error "top_scan_stitch: no scan flops on $clock"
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
      puts "top_scan_stitch: chain $index on $clock, [llength $order] flops"
      incr index
    }
  }
  close $channel
  remove_dangling_drivers
}
