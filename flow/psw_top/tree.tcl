# The top's core tree is built in two parts. A trunk of placed buffers runs
# from the south centre along the row channel to tap points: each
# partition's core_clk pin, each pin channel of the buffer macros, the
# centre and both edges. Below each tap, the tree builder grows a leaf tree
# for its ungated registers and one for each clock gate, which stands at the
# tap. Every group is then brought to the latest group's mean arrival by
# buffers ahead of it, and in shift the reg and recovered trees take their
# clock from the core tree at the depth that aligns their leaves.

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc instances_by_x {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  set value [get_property [pin_of $iterm] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock arrival"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# a partition pin's clock latency at the slow corner, from its Liberty view
proc partition_clock_latency {liberty pin} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "partition_clock_latency: no $pin pin in $liberty"
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values {}
  foreach {-> type value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $pin_text] {
    lappend values $value
  }
  if {[llength $values] != 2} {
    error "partition_clock_latency: expected a min and a max clock tree path for $pin in $liberty"
  }
  return [mean $values]
}

# tap points on the row channel
proc tap_points {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set links [instances_by_x psw_link]
  set buffers [instances_by_x fakeram7_256x256]
  set channel_low 0
  foreach link $links {
    set channel_low [expr {max($channel_low, [um [[$link getBBox] yMax]])}]
  }
  set channel_high [um [[$block getDieArea] yMax]]
  foreach buffer $buffers {
    set channel_high [expr {min($channel_high, [um [[$buffer getBBox] yMin]])}]
  }
  set trunk_y [expr {($channel_low + $channel_high) / 2}]
  set taps {}
  set index 0
  foreach link $links {
    set box [[$link findITerm core_clk] getBBox]
    dict set taps link$index [list partition [um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$channel_low + 1.5}]]
    incr index
  }
  set index 0
  foreach west [lrange $buffers 0 end-1] east [lrange $buffers 1 end] {
    set gap_low [um [[$west getBBox] xMax]]
    set gap_high [um [[$east getBBox] xMin]]
    if {$gap_high - $gap_low < 5.0 || $gap_high - $gap_low > 30.0} continue
    dict set taps channel$index [list channel [expr {($gap_low + $gap_high) / 2}] [expr {$channel_high - 2.0}]]
    incr index
  }
  set x_low [um [$core xMin]]
  set x_high [um [$core xMax]]
  dict set taps centre [list centre [expr {($x_low + $x_high) / 2}] $trunk_y]
  dict set taps west [list edge [expr {$x_low + 4.0}] $trunk_y]
  dict set taps east [list edge [expr {$x_high - 4.0}] $trunk_y]
  return [list $taps $trunk_y]
}

proc nearest_tap {taps kinds x y} {
  set best ""
  set best_distance 0
  dict for {name tap} $taps {
    lassign $tap kind tap_x tap_y
    if {$kind ni $kinds} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc iterm_center {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# a chain of buffers ahead of an input pin, placed beside the driver of its net
proc delay_ahead {iterm count name} {
  global tree_delay_buffer
  set master [[ord::get_db] findMaster $tree_delay_buffer]
  set source [$iterm getNet]
  lassign [iterm_center [net_driver $source]] x y
  $iterm disconnect
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set source [clock_buffer "${name}_$index" $master $source [dbu [expr {$x - 1.0 - $index * 0.5}]] [dbu $y]]
    lappend buffers [[ord::get_db_block] findInst "${name}_$index"]
  }
  $iterm connect $source
  return $buffers
}

# macros and partitions, which take no cells, with a micron of halo; they
# stay where the floorplan put them, so they are read once
proc blocked_boxes {} {
  global tree_blocked_boxes
  if {[info exists tree_blocked_boxes]} {
    return $tree_blocked_boxes
  }
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[um [$box xMin]] - 1.0}] [expr {[um [$box yMin]] - 1.0}] \
      [expr {[um [$box xMax]] + 1.0}] [expr {[um [$box yMax]] + 1.0}]]
  }
  set tree_blocked_boxes $boxes
  return $boxes
}

# The path of a clock wire as corner points, along the driver's row first
# and then across. The router leads a wire whose row crosses a memory or
# partition around it rather than over it on M6, where the power straps
# run: on release-1.1 the 43.7 um wire from clkreach_3_0 to clkreach_3_1
# across a buffer macro was routed in 100.1 um through the row channel, 2.1
# kohm, and read 63.6 ps at SS. Such a path turns off its
# row to pass just beyond the crossed boxes, on the side that makes it
# shorter, where that row is clear; boxes that hold an end of the path are
# not counted as crossed.
proc route_path {x0 y0 x1 y1 boxes} {
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  set crossed {}
  set others {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set holds 0
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set holds 1
      }
    }
    if {$holds} continue
    lappend others $box
    if {$y0 > $by0 && $y0 < $by1 && $bx1 > $low && $bx0 < $high} {
      lappend crossed $box
    }
  }
  set straight [list $x0 $y0 $x1 $y0 $x1 $y1]
  if {![llength $crossed]} {
    return $straight
  }
  set below [expr {[tcl::mathfunc::min {*}[lmap box $crossed {lindex $box 1}]] - 1.0}]
  set above [expr {[tcl::mathfunc::max {*}[lmap box $crossed {lindex $box 3}]] + 1.0}]
  set best $straight
  set best_length 0.0
  foreach row [list $below $above] {
    set clear 1
    foreach box $others {
      lassign $box bx0 by0 bx1 by1
      if {$row > $by0 && $row < $by1 && $bx1 > $low && $bx0 < $high} {
        set clear 0
      }
    }
    if {!$clear} continue
    set points [list $x0 $y0 $x0 $row $x1 $row $x1 $y1]
    set length [path_length $points]
    if {$best eq $straight || $length < $best_length} {
      set best $points
      set best_length $length
    }
  }
  return $best
}

proc path_length {points} {
  set length 0.0
  foreach {x y} [lrange $points 2 end] {xp yp} [lrange $points 0 end-2] {
    set length [expr {$length + abs($x - $xp) + abs($y - $yp)}]
  }
  return $length
}

# the point of a path at a distance along it
proc path_point {points distance} {
  set x [lindex $points 0]
  set y [lindex $points 1]
  foreach {x1 y1} [lrange $points 2 end] {
    set step [expr {abs($x1 - $x) + abs($y1 - $y)}]
    if {$distance <= $step && $step > 0} {
      set share [expr {$distance / $step}]
      return [list [expr {$x + $share * ($x1 - $x)}] [expr {$y + $share * ($y1 - $y)}]]
    }
    set distance [expr {$distance - $step}]
    set x $x1
    set y $y1
  }
  return [list $x $y]
}

# the point of a path at a distance, or the nearest one along the path that
# lies on no macro or partition
proc free_point {points distance boxes} {
  set length [path_length $points]
  for {set step 0} {$step <= 120} {incr step} {
    foreach sign {-1 1} {
      set at [expr {$distance + $sign * 0.5 * $step}]
      if {$at < 0 || $at > $length} continue
      lassign [path_point $points $at] x y
      set blocked 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        return [list $x $y]
      }
    }
  }
  return [path_point $points $distance]
}

proc net_source_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [iterm_center $driver]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Repeaters on the wire from a net's driver to one of its input pins, along
# its path, no two further apart than the repeater distance. With 'first' set one stands beside the driver, which
# then drives no long wire, and with 'last' set one stands just short of the
# pin, so that the buffers that balancing puts ahead of the pin drive a
# short wire. The buffers are returned.
proc feed {iterm name first last} {
  global tree_repeater_distance tree_feed_end
  set net [$iterm getNet]
  lassign [net_source_point $net] x0 y0
  lassign [iterm_center $iterm] x1 y1
  set points [route_path $x0 $y0 $x1 $y1 [blocked_boxes]]
  set length [path_length $points]
  set end $length
  if {$last && $length > 2 * $tree_feed_end} {
    set end [expr {$length - $tree_feed_end}]
  }
  set gaps [expr {max(1, int(ceil($end / $tree_repeater_distance)))}]
  set distances {}
  if {$first} {
    lappend distances 0.0
  }
  for {set index 1} {$index < $gaps} {incr index} {
    lappend distances [expr {$index * $end / $gaps}]
  }
  if {$end < $length} {
    lappend distances $end
  }
  return [place_repeaters [list $iterm] $net $points $name $distances]
}

# repeaters fed from a net at the given distances along a path, with the
# given input pins behind the last one
proc place_repeaters {iterms source points name distances} {
  global tree_repeater_buffer
  if {![llength $distances]} {
    return {}
  }
  set master [[ord::get_db] findMaster $tree_repeater_buffer]
  set boxes [blocked_boxes]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set buffers {}
  set index 0
  foreach distance $distances {
    lassign [free_point $points $distance $boxes] x y
    set source [clock_buffer ${name}_$index $master $source [dbu $x] [dbu $y]]
    lappend buffers [[ord::get_db_block] findInst ${name}_$index]
    incr index
  }
  foreach iterm $iterms {
    $iterm connect $source
  }
  return $buffers
}

# A leaf tree's buffer can be left with sinks far outside its region, where
# the placer put a few registers of a group away from the rest. Such sinks,
# with those close to them, get a buffer of their own beside the leaf
# tree's buffer and fed from the same net, and repeaters on to them, so
# that they arrive about as early as the buffer's other sinks. Below a
# gate or group buffer the first repeater stands midway instead.
proc repeat_far_sinks {root_nets} {
  global tree_leaf_reach tree_repeater_distance
  set pending $root_nets
  set roots [lmap net $root_nets {$net getName}]
  set count 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    lassign [net_source_point $net] x0 y0
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [iterm_net $inst Y]
      }
      lassign [iterm_center $iterm] x y
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$length > $tree_leaf_reach} {
        lappend far [list $length $iterm $x $y]
      }
    }
    set driver [[net_driver $net] getInst]
    set beside [expr {[$net getName] ni $roots && [string match BUF* [[$driver getMaster] getName]]}]

    # the farthest sink and those near it, in turn
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] length iterm x y
      set group {}
      set rest {}
      foreach item $far {
        lassign $item other_length other other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $tree_leaf_reach} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set x1 [mean [lmap item $group {lindex $item 2}]]
      set y1 [mean [lmap item $group {lindex $item 3}]]
      set points [route_path $x0 $y0 $x1 $y1 [blocked_boxes]]
      set length [path_length $points]

      # a net that reaches registers is routed on the signal layers, whose
      # resistance is about twice that of M5, so its repeaters stand closer
      set spacing $tree_repeater_distance
      foreach item $group {
        if {![string match BUF* [[[[lindex $item 1] getInst] getMaster] getName]]} {
          set spacing $tree_leaf_reach
        }
      }
      set distances {}
      if {$beside} {
        set gaps [expr {int(ceil($length / $spacing))}]
        for {set index 0} {$index < $gaps} {incr index} {
          lappend distances [expr {$index * $length / $gaps}]
        }
        set source [iterm_net $driver A]
      } else {
        set gaps [expr {max(2, int(ceil($length / $spacing)))}]
        for {set index 1} {$index < $gaps} {incr index} {
          lappend distances [expr {$index * $length / $gaps}]
        }
        set source $net
      }
      place_repeaters [lmap item $group {lindex $item 1}] $source $points clkreach_$count $distances
      incr count
    }
  }
  puts "tree: $count groups of leaf sinks beyond [format %.0f $tree_leaf_reach] um of their drivers got buffers of their own"
}

# A clock port far from its mux gets a buffer beside it and repeaters on
# to the mux, since the port's own driver is a small buffer. The buffers
# that placement and repair put on the port's wire leave first, with those
# that the shift taps left without loads.
proc feed_port {port} {
  global tree_feed_distance
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set found 1
  while {$found} {
    set found 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [iterm_net $inst Y]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set found 1
      break
    }
  }
  set index 0
  foreach load [$net getITerms] {
    lassign [net_source_point $net] x0 y0
    lassign [iterm_center $load] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $tree_feed_distance} continue
    set buffers [feed $load clkport_${port}_$index 1 0]
    incr index
    puts [format "tree: port %s feeds %s over %.1f um through %d buffers" $port \
      "[[$load getInst] getName]/[[$load getMTerm] getName]" $length [llength $buffers]]
  }
}

# the trunk: a buffer midway between the outermost taps of a span, which
# splits into a west and an east span until a span holds three taps at most
proc build_trunk {name source taps trunk_y} {
  global tree_trunk_buffer
  set master [[ord::get_db] findMaster $tree_trunk_buffer]
  set xs {}
  dict for {tap info} $taps {
    lappend xs [lindex $info 1]
  }
  if {[dict size $taps] <= 3} {
    dict for {tap info} $taps {
      [[[ord::get_db_block] findInst clktap_$tap] findITerm A] connect $source
    }
    return
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  foreach side {west east centre} {
    set span_taps [dict filter $taps script {tap info} {
      set x [lindex $info 1]
      expr {$side eq "west" ? $x < $middle - 1.0 : ($side eq "east" ? $x > $middle + 1.0 : abs($x - $middle) <= 1.0)}
    }]
    if {![dict size $span_taps]} continue
    set span_xs {}
    dict for {tap info} $span_taps {
      lappend span_xs [lindex $info 1]
    }
    set x [expr {([tcl::mathfunc::min {*}$span_xs] + [tcl::mathfunc::max {*}$span_xs]) / 2}]
    set net [clock_buffer ${name}_$side $master $source [dbu $x] [dbu $trunk_y]]
    feed [[[ord::get_db_block] findInst ${name}_$side] findITerm A] ${name}_${side}_repeat 0 0
    build_trunk ${name}_$side $net $span_taps $trunk_y
  }
}

proc build_tree {} {
  global build sram_masters link_lib cts_buffers cts_cluster_size cts_cluster_diameter
  global tree_trunk_buffer tree_tap_buffer tree_group_buffer tree_delay_buffer tree_memory_buffer
  global tree_groups tree_shift_sinks tree_feed_distance tree_mux_cell
  set block [ord::get_db_block]
  set db [ord::get_db]

  # root muxes
  set mux_master [$db findMaster $tree_mux_cell]
  foreach inst [$block getInsts] {
    if {[string match u_clock_root.*u_mux [$inst getName]]} {
      $inst swapMaster $mux_master
    }
  }

  # the core tree's root net, behind the test clock mux
  set root_net [iterm_net [$block findInst u_clock_root.u_core_mux.u_mux] Y]
  lassign [tap_points] taps trunk_y
  dict for {name tap} $taps {
    puts [format "tree: tap %-9s %-9s at %7.1f %6.1f um" $name {*}$tap]
  }

  # the core root's sinks by tap
  set partition_pins {}
  set memory_pins {}
  set free {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [iterm_center $iterm] x y
    if {[$master getName] eq "psw_link"} {
      dict set partition_pins [nearest_tap $taps partition $x $y] $iterm
    } elseif {[$master getName] in $sram_masters} {
      dict lappend memory_pins [nearest_tap $taps {channel centre edge} $x $y] $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } else {
      dict lappend free [nearest_tap $taps {channel centre edge} $x $y] $iterm
    }
  }

  # tap buffers
  set tap_master [$db findMaster $tree_tap_buffer]
  set tap_nets {}
  dict for {name tap} $taps {
    lassign $tap kind x y
    dict set tap_nets $name [clock_buffer clktap_$name $tap_master $root_net [dbu $x] [dbu $y]]
    [[$block findInst clktap_$name] findITerm A] disconnect
  }

  # groups: a partition pin, the ungated registers of a tap, each clock
  # gate's registers, each memory's clock pins
  set tree_groups {}
  set leaf_nets {}
  set group_master [$db findMaster $tree_group_buffer]
  dict for {name iterm} $partition_pins {
    move_sinks [list $iterm] [dict get $tap_nets $name]
    set inst [$iterm getInst]
    dict set tree_groups [$inst getName] [list $iterm [list $iterm] [partition_clock_latency $link_lib core_clk]]
  }
  dict for {name iterms} $free {
    lassign [dict get $taps $name] kind x y
    set net [clock_buffer clkfree_$name $group_master [dict get $tap_nets $name] [dbu $x] [dbu [expr {$y - 1.0}]]]
    move_sinks $iterms $net
    lappend leaf_nets [$net getName]
    dict set tree_groups free_$name [list [[$block findInst clkfree_$name] findITerm A] $iterms 0.0]
  }
  set memory_master [$db findMaster $tree_memory_buffer]
  dict for {name iterms} $memory_pins {
    foreach iterm $iterms {
      set memory [$iterm getInst]
      set buffer_name "clkmem_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]"
      if {[$block findInst $buffer_name] eq "NULL"} {
        set box [$iterm getBBox]
        set west_facing [expr {[$box xMin] - [[$memory getBBox] xMin] < [[$memory getBBox] xMax] - [$box xMax]}]
        set x [expr {$west_facing ? [$box xMin] - [$memory_master getWidth] - [dbu 1.0] : [$box xMax] + [dbu 1.0]}]
        clock_buffer $buffer_name $memory_master [dict get $tap_nets $name] $x [$box yMin]
        dict set tree_groups $buffer_name [list [[$block findInst $buffer_name] findITerm A] {} 0.0]
      }
      move_sinks [list $iterm] [iterm_net [$block findInst $buffer_name] Y]
      lassign [dict get $tree_groups $buffer_name] head sinks offset
      dict set tree_groups $buffer_name [list $head [concat $sinks [list $iterm]] $offset]
    }
  }

  # clock gates stand at their taps; a gate whose registers lie at more
  # than one pin channel is cloned once per channel
  foreach gate $gates {
    set gated_net [iterm_net $gate GCLK]
    set by_tap {}
    set votes {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [iterm_center $iterm] x y
      dict lappend by_tap [nearest_tap $taps channel $x $y] $iterm
      dict incr votes [nearest_tap $taps {channel centre} $x $y]
    }
    set majority ""
    dict for {tap count} $votes {
      if {$majority eq "" || $count > [dict get $votes $majority]} {
        set majority $tap
      }
    }
    if {$majority eq "centre"} {
      set by_tap [dict create centre [lsearch -all -inline -not [$gated_net getITerms] [net_driver $gated_net]]]
    }
    set first 1
    dict for {tap iterms} $by_tap {
      lassign [dict get $taps $tap] kind x y
      if {$first} {
        set clone $gate
        set net $gated_net
        set first 0
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$tap"]
        foreach pin {ENA SE} {
          [$clone findITerm $pin] connect [iterm_net $gate $pin]
        }
        set net [new_clock_net "[$gated_net getName]_$tap"]
        [$clone findITerm GCLK] connect $net
        move_sinks $iterms $net
      }
      [$clone findITerm CLK] disconnect
      [$clone findITerm CLK] connect [dict get $tap_nets $tap]
      $clone setLocation [dbu [expr {$x + 1.5}]] [dbu [expr {$y - 1.0}]]
      $clone setPlacementStatus PLACED
      lappend leaf_nets [$net getName]
      dict set tree_groups [$clone getName] [list [$clone findITerm CLK] $iterms 0.0]
      puts [format "tree: gate %s at tap %s, %d registers" [$clone getName] $tap [llength $iterms]]
    }
  }

  # the trunk
  set root_master [$db findMaster $tree_trunk_buffer]
  lassign [dict get $taps centre] kind centre_x
  set trunk_net [clock_buffer clktrunk $root_master $root_net [dbu $centre_x] [dbu $trunk_y]]
  build_trunk clktrunk $trunk_net $taps $trunk_y
  feed [[$block findInst clktrunk] findITerm A] clkroot 1 0

  # the shallow trees' registers, for the shift alignment
  set tree_shift_sinks {}
  set reg_net [iterm_net [$block findInst u_clock_root.u_reg_mux.u_mux] Y]
  dict set tree_shift_sinks u_clock_root.u_reg_mux.u_mux [list [lsearch -all -inline -not [$reg_net getITerms] [net_driver $reg_net]] 0.0]
  lappend leaf_nets [$reg_net getName]

  # The tree builder splits a region until it holds fewer buffers than the
  # fanout limit, and with its own limit of 15 a leaf buffer of a wide gated
  # group drove a star of cluster buffers 70 um across. The limit holds for
  # the leaf trees alone, so no repair later buffers signal nets for it.
  set_max_fanout $cts_cluster_size [current_design]
  clock_tree_synthesis -clk_nets $leaf_nets -root_buf [lindex $cts_buffers end] -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels
  set_max_fanout 1000000 [current_design]
  set_propagated_clock [all_clocks]
  repeat_far_sinks [lmap name $leaf_nets {$block findNet $name}]

  # The tree builder moves each gate and group buffer to the middle of its
  # registers, so the heads that now lie far from their taps get repeaters.
  foreach tap [dict keys $tap_nets] {
    set tap_iterm [[$block findInst clktap_$tap] findITerm Y]
    lassign [iterm_center $tap_iterm] tap_x tap_y
    foreach iterm [[$tap_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [iterm_center $iterm] x y
      set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$length <= $tree_feed_distance} continue
      set head [[$iterm getInst] getName]
      set buffers [feed $iterm clkfeed_[regsub -all {[^A-Za-z0-9]+} $head _] 1 1]
      puts [format "tree: tap %s feeds %s over %.1f um through %d buffers" $tap $head $length [llength $buffers]]
    }
  }
  estimate_parasitics -placement
  repair_clock_nets

  balance_groups
  align_shift_trees

  # clock ports far from their muxes
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match *clk [$bterm getName]]} {
      feed_port [$bterm getName]
    }
  }
  estimate_parasitics -placement

  report_groups $build/reports/5_tree_groups.txt

  # scan_mode reaches every root mux, and the functional mode holds it
  # constant, so the repair after placement left its long wire as it was
  unset_case_analysis [get_ports scan_mode]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
}

proc group_arrival {group} {
  lassign $group head sinks offset
  set values {}
  foreach iterm $sinks {
    lappend values [arrival $iterm]
  }
  return [expr {[mean $values] + $offset}]
}

# Every group is brought to the latest group's mean arrival by a chain of
# buffers ahead of its head. A chain's first buffer also takes over the wire
# from the tap, so the count is found in rounds, one buffer's delay inside
# a chain being the step, and a group that overshoots loses buffers.
proc balance_groups {} {
  global tree_groups tree_balance_tolerance tree_chains tree_stage
  set tree_chains {}
  estimate_parasitics -placement
  set target 0.0
  dict for {name group} $tree_groups {
    set target [expr {max($target, [group_arrival $group])}]
  }
  set stage 20.0
  for {set round 0} {$round < 5} {incr round} {
    set changed 0
    dict for {name group} $tree_groups {
      set head [lindex $group 0]
      set lead [expr {$target - [group_arrival $group]}]
      set count [expr {int(round($lead / $stage))}]
      if {abs($lead) <= $tree_balance_tolerance || $count == 0} continue
      set label clkbal_[regsub -all {[^A-Za-z0-9]+} $name _]_$round
      if {$count > 0} {
        dict lappend tree_chains $name {*}[delay_ahead $head $count $label]
        incr changed
      } else {
        for {set index 0} {$index < -$count && [llength [dict get $tree_chains $name]]} {incr index} {
          remove_last_delay $head
          dict set tree_chains $name [lrange [dict get $tree_chains $name] 0 end-1]
          incr changed
        }
      }
    }
    estimate_parasitics -placement
    set steps {}
    dict for {name chain} $tree_chains {
      foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
        lappend steps [expr {[arrival [$second findITerm Y]] - [arrival [$first findITerm Y]]}]
      }
    }
    if {[llength $steps]} {
      set stage [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    set tree_stage $stage
    set spread {}
    dict for {name group} $tree_groups {
      lappend spread [group_arrival $group]
    }
    puts [format "tree: balance round %d, %d changes, groups %.1f to %.1f ps against %.1f ps, %.1f ps a buffer" \
      $round $changed [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target $stage]
    if {!$changed} break
  }
}

# the buffer that drives a head leaves, and the head takes its input net
proc remove_last_delay {head} {
  set driver [[net_driver [$head getNet]] getInst]
  set input [iterm_net $driver A]
  set output [$head getNet]
  $head disconnect
  $head connect $input
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $output
}

# the latest core net that leaves room for a buffer and its repeated wire,
# near the mux first, or else the earliest
proc shift_tap {candidates wanted mux_x mux_y per_micron} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net net_arrival x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    set slack [expr {$wanted - $net_arrival - 15.0 - $per_micron * $distance}]
    if {$slack < 0} continue
    set score [expr {$slack + 0.2 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $x $y 0]
    }
  }
  if {$best eq ""} {
    lassign [lindex [lsort -real -index 1 $candidates] 0] net net_arrival x y
    return [list $net $x $y 1]
  }
  return [lrange $best 1 end]
}

# buffers to add (or, negative, to take away) that bring a lead into the
# window without overshooting its low end
proc window_count {lead low high stage} {
  if {$lead < $low} {
    return [expr {int(ceil(($low - $lead) / $stage))}]
  }
  if {$lead > $high} {
    return [expr {-int(floor(($lead - $low) / $stage))}]
  }
  return 0
}

# In shift, the reg mux and each recovered mux take scan_clk from a net of
# the core tree, chosen so that the reg tree's leaves meet the core
# registers' mean arrival and each partition's rx registers fall in the
# shift window after its own core registers. Both paths are then wire and
# buffers alike, so the alignment holds at every corner.
proc align_shift_trees {} {
  global tree_shift_sinks tree_groups tree_tap_buffer tree_stage tree_balance_tolerance tree_shift_window link_lib
  set block [ord::get_db_block]
  set partition_pins {}
  set core_latency [partition_clock_latency $link_lib core_clk]
  foreach index {0 1 2 3} {
    set mux "u_clock_root.g_rx\\\[$index\\\].u_rx_mux.u_mux"
    set pin [[$block findInst u_link$index] findITerm rx_clk]
    dict set tree_shift_sinks $mux [list [list $pin] [partition_clock_latency $link_lib rx_clk]]
    dict set partition_pins $mux [[$block findInst u_link$index] findITerm core_clk]
  }
  lassign $tree_shift_window window_low window_high

  # arrivals in shift
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name tree_scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks tree_scan_clk]
  estimate_parasitics -placement
  set core_values {}
  dict for {name group} $tree_groups {
    lappend core_values [group_arrival $group]
  }
  set core_target [mean $core_values]

  # candidate taps: the root's, the trunk's and the taps' nets
  set root_driver [[$block findInst u_clock_root.u_core_mux.u_mux] findITerm Y]
  set candidates [list [list [$root_driver getNet] [arrival $root_driver] {*}[iterm_center $root_driver]]]
  foreach inst [$block getInsts] {
    if {![string match clktrunk* [$inst getName]] && ![string match clktap_* [$inst getName]]} continue
    lappend candidates [list [iterm_net $inst Y] [arrival [$inst findITerm Y]] {*}[iterm_center [$inst findITerm Y]]]
  }

  # a repeated wire's delay per micron, from the trunk's west span
  set trunk [[$block findInst clktrunk] findITerm Y]
  set west [[$block findInst clktrunk_west] findITerm Y]
  set per_micron [expr {([arrival $west] - [arrival $trunk]) / abs([lindex [iterm_center $west] 0] - [lindex [iterm_center $trunk] 0])}]

  set master [[ord::get_db] findMaster $tree_tap_buffer]
  dict for {mux shallow} $tree_shift_sinks {
    lassign $shallow sinks offset
    set group [list {} $sinks $offset]
    set target [expr {[dict exists $partition_pins $mux]
      ? [arrival [dict get $partition_pins $mux]] + $core_latency + ($window_low + $window_high) / 2.0 : $core_target}]
    set input [[$block findInst $mux] findITerm B1]
    set wanted [expr {$target - ([group_arrival $group] - [arrival $input])}]
    lassign [iterm_center $input] mux_x mux_y
    set name "clkshift_[regsub -all {[^A-Za-z0-9]+} $mux _]"

    # a strong buffer beside the chosen net drives the repeated wire to the
    # mux; one that comes late gives way to an earlier net
    for {set attempt 0} {$attempt < 4} {incr attempt} {
      lassign [shift_tap $candidates $wanted $mux_x $mux_y $per_micron] net x y earliest
      $input disconnect
      set shift_net [clock_buffer $name $master $net [dbu [expr {$x + 1.0}]] [dbu [expr {$y + 0.5}]]]
      $input connect $shift_net
      set repeaters [feed $input ${name}_repeat 0 0]
      estimate_parasitics -placement
      set error [expr {[group_arrival $group] - $target}]
      if {$error <= $tree_balance_tolerance || $earliest} break
      $input disconnect
      foreach buffer [concat [list [$block findInst $name]] $repeaters] {
        set output [iterm_net $buffer Y]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
      set wanted [expr {$wanted - $error}]
    }

    # the rest by buffers ahead of it, in rounds as for the groups
    set head [[$block findInst $name] findITerm A]
    set chain {}
    for {set round 0} {$round < 3} {incr round} {
      set error [expr {[group_arrival $group] - $target}]
      if {[dict exists $partition_pins $mux]} {
        set count [window_count [expr {[group_arrival $group] - [arrival [dict get $partition_pins $mux]] - $core_latency}] \
          $window_low $window_high $tree_stage]
      } else {
        set count [expr {abs($error) <= $tree_balance_tolerance ? 0 : int(round(-$error / $tree_stage))}]
      }
      if {$count == 0} break
      if {$count > 0} {
        lappend chain {*}[delay_ahead $head $count ${name}_$round]
      } else {
        for {set index 0} {$index < -$count && [llength $chain]} {incr index} {
          remove_last_delay $head
          set chain [lrange $chain 0 end-1]
        }
      }
      estimate_parasitics -placement
    }
    if {[dict exists $partition_pins $mux]} {
      puts [format "tree: %s takes scan_clk from %s through %d buffers, its rx registers %.1f ps after its core registers in shift" \
        $mux [$net getName] [expr {[llength $chain] + 1}] \
        [expr {[group_arrival $group] - [arrival [dict get $partition_pins $mux]] - $core_latency}]]
    } else {
      puts [format "tree: %s takes scan_clk from %s through %d buffers, its leaves %.1f ps from the core registers in shift" \
        $mux [$net getName] [expr {[llength $chain] + 1}] [expr {[group_arrival $group] - $target}]]
    }
  }

  delete_clock [get_clocks tree_scan_clk]
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_mode]
  estimate_parasitics -placement
}

proc report_groups {file} {
  global tree_groups
  set channel [open $file w]
  puts $channel [format "%-40s %6s %8s %8s %8s" group sinks mean min max]
  dict for {name group} $tree_groups {
    lassign $group head sinks offset
    set values {}
    foreach iterm $sinks {
      lappend values [expr {[arrival $iterm] + $offset}]
    }
    puts $channel [format "%-40s %6d %8.1f %8.1f %8.1f" $name [llength $values] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  close $channel
  set channel [open $file]
  puts -nonewline [read $channel]
  close $channel
}

# The groups again, found in a database whose tree was built earlier: below
# each tap the balancing buffers lead to the groups' heads (a partition's
# clock pin, a leaf tree's first buffer, a memory's clock buffer or a clock
# gate), and each head's sinks lie behind the leaf tree's buffers.
proc leaf_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend sinks {*}[leaf_sinks [iterm_net $inst Y]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[leaf_sinks [iterm_net $inst GCLK]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc groups_from_db {} {
  global link_lib tree_groups
  set tree_groups {}
  set block [ord::get_db_block]
  set latency [partition_clock_latency $link_lib core_clk]
  foreach tap [$block getInsts] {
    if {![string match clktap_* [$tap getName]]} continue
    set pending [list [iterm_net $tap Y]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match clkshift_* $name]} {
          continue
        } elseif {[string match clkbal_* $name] || ([string match BUF* [$master getName]] \
            && ![string match clkfree_* $name] && ![string match clkmem_* $name])} {
          # balancing buffers, and those that repair put on a tap's wire
          lappend pending [iterm_net $inst Y]
        } elseif {[$master getName] eq "psw_link"} {
          dict set tree_groups $name [list $iterm [list $iterm] $latency]
        } elseif {[string match ICG* [$master getName]]} {
          dict set tree_groups $name [list $iterm [leaf_sinks [iterm_net $inst GCLK]] 0.0]
        } elseif {[string match clkfree_* $name]} {
          dict set tree_groups free_[string range $name 8 end] [list $iterm [leaf_sinks [iterm_net $inst Y]] 0.0]
        } else {
          dict set tree_groups $name [list $iterm [leaf_sinks [iterm_net $inst Y]] 0.0]
        }
      }
    }
  }
  if {![dict size $tree_groups]} {
    error "tree: no groups found below the taps"
  }
  puts "tree: [dict size $tree_groups] groups found below the taps"
}

# one balancing buffer's delay with its wire, the median over the chains
proc chain_stage {} {
  set steps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbal_* [$inst getName]]} continue
    set driver [net_driver [iterm_net $inst A]]
    if {$driver eq "NULL" || ![string match clkbal_* [[$driver getInst] getName]]} continue
    lappend steps [expr {[arrival [$inst findITerm Y]] - [arrival $driver]}]
  }
  if {![llength $steps]} {
    return 20.0
  }
  return [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
}

# the last buffer of a chain ahead of a head leaves, if the chain has one
proc remove_chain_buffer {head pattern} {
  set net [$head getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
    return 0
  }
  if {[llength [$net getITerms]] != 2} {
    return 0
  }
  remove_last_delay $head
  return 1
}

# Balance the groups again on a later estimate (the global routes): each
# group is brought to a common arrival by adding buffers ahead of its head
# or taking away the last ones of its chain. The target is the latest arrival
# that a group reaches once its own chain is taken away, so that the
# insertion grows no more than the latest group needs, and it stays fixed
# over the rounds, since a moving target kept groups stepping back and forth.
# 'begin' runs before a round's edits and 'update' after them, to bring the
# estimate up to date, and 'tag' keeps the new buffers' names apart from
# those of an earlier stage.
proc rebalance_groups {tag begin update {rounds 4}} {
  global tree_groups tree_balance_tolerance
  groups_from_db
  set stage [chain_stage]
  set target 0.0
  dict for {name group} $tree_groups {
    set chain 0
    set net [[lindex $group 0] getNet]
    while {[llength [$net getITerms]] == 2 && [string match clkbal_* [[[net_driver $net] getInst] getName]]} {
      incr chain
      set net [iterm_net [[net_driver $net] getInst] A]
    }
    set target [expr {max($target, [group_arrival $group] - $chain * $stage)}]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals {}
    dict for {name group} $tree_groups {
      dict set arrivals $name [group_arrival $group]
    }
    set edits {}
    dict for {name group} $tree_groups {
      set lead [expr {$target - [dict get $arrivals $name]}]
      set count [expr {int(round($lead / $stage))}]
      if {abs($lead) > $tree_balance_tolerance && $count != 0} {
        lappend edits $name $count
      }
    }
    puts [format "tree: rebalance round %d, groups %.1f to %.1f ps, target %.1f ps, %.1f ps a buffer, %d groups to change" \
      $round [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
      $target $stage [expr {[llength $edits] / 2}]]
    if {![llength $edits]} break
    uplevel #0 $begin
    foreach {name count} $edits {
      set head [lindex [dict get $tree_groups $name] 0]
      if {$count > 0} {
        delay_ahead $head $count clkbal_[regsub -all {[^A-Za-z0-9]+} $name _]_$tag$round
      } else {
        for {set index 0} {$index < -$count} {incr index} {
          if {![remove_chain_buffer $head clkbal_*]} break
        }
      }
    }
    uplevel #0 $update
  }
  report_groups_brief
}

proc report_groups_brief {} {
  global tree_groups
  set values {}
  dict for {name group} $tree_groups {
    lappend values [group_arrival $group]
  }
  puts [format "tree: %d groups arrive from %.1f to %.1f ps" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The shallow trees in shift again, on the later estimate: each shift
# buffer's chain grows or shrinks until the reg tree's leaves meet the core
# registers' mean arrival and each partition's rx registers are back in
# their window.
proc realign_shift_trees {tag begin update {rounds 2}} {
  global tree_groups tree_balance_tolerance tree_shift_window link_lib
  set block [ord::get_db_block]
  set core_latency [partition_clock_latency $link_lib core_clk]
  lassign $tree_shift_window window_low window_high
  set shallow {}
  set partition_pins {}
  set reg_mux [$block findInst u_clock_root.u_reg_mux.u_mux]
  dict set shallow u_clock_root.u_reg_mux.u_mux [list {} [leaf_sinks [iterm_net $reg_mux Y]] 0.0]
  foreach index {0 1 2 3} {
    set mux "u_clock_root.g_rx\[$index\].u_rx_mux.u_mux"
    dict set shallow $mux [list {} [list [[$block findInst u_link$index] findITerm rx_clk]] \
      [partition_clock_latency $link_lib rx_clk]]
    dict set partition_pins $mux [[$block findInst u_link$index] findITerm core_clk]
  }

  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name tree_scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks tree_scan_clk]
  set stage [chain_stage]
  for {set round 0} {$round < $rounds} {incr round} {
    set core_values {}
    dict for {name group} $tree_groups {
      lappend core_values [group_arrival $group]
    }
    set target [mean $core_values]
    set edits {}
    dict for {mux group} $shallow {
      if {[dict exists $partition_pins $mux]} {
        set lead [expr {[group_arrival $group] - [arrival [dict get $partition_pins $mux]] - $core_latency}]
        set count [window_count $lead $window_low $window_high $stage]
        puts [format "tree: round %d, %s rx registers %.1f ps after its core registers in shift" $round $mux $lead]
      } else {
        set error [expr {[group_arrival $group] - $target}]
        set count [expr {abs($error) <= $tree_balance_tolerance ? 0 : int(round(-$error / $stage))}]
        puts [format "tree: round %d, %s leaves %.1f ps from the core registers in shift" $round $mux $error]
      }
      if {$count != 0} {
        lappend edits $mux $count
      }
    }
    if {![llength $edits]} break
    uplevel #0 $begin
    foreach {mux count} $edits {
      set name "clkshift_[regsub -all {[^A-Za-z0-9]+} $mux _]"
      set head [[$block findInst $name] findITerm A]
      if {$count > 0} {
        delay_ahead $head $count ${name}_$tag$round
      } else {
        for {set index 0} {$index < -$count} {incr index} {
          if {![remove_chain_buffer $head ${name}_*]} break
        }
      }
    }
    uplevel #0 $update
  }
  delete_clock [get_clocks tree_scan_clk]
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_mode]
}
