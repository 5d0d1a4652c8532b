# The second ECO round, on the routed database of the first and its own
# extraction. The first round rebalances the clock groups, and the repairs
# that followed judged the changed clock nets on the placement estimate: on
# run top-017 its hold repair reached +15.0 ps at the fast corner on that
# estimate and -11.5 ps once routed. This round changes no tree above the
# leaves but a net over the slew limit, so what it repairs it judges on
# extracted clocks, and only the data nets it changes, and a few clock nets,
# are estimated.
#
# In order: a clock pin over the slew limit moves to a nearby leaf net that
# arrives with it; a tree net above the leaves over the slew limit gets a
# repeater; slew and capacitance; setup by sizing and buffering;
# endpoints that still miss setup get their clock a buffer later where the
# paths they launch leave the room; hold in the functional mode; delay cells
# for hold misses that exist only in shift; then legalization, routing of the
# changed nets, extraction, and the record (reports/6_4_eco.txt).
source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/eco_common.tcl

set input $build/6_3_eco.odb
set input_spef $build/6_3_eco.spef
set output $build/6_4_eco.odb
set record_name 6_4_eco
set record $build/reports/$record_name.txt
set shift_list $build/reports/6_4_eco_shift_hold.txt
set drc_report $build/reports/6_4_eco_drc.rpt

# margins of this round, and the clock slew that a pin may reach at the slow
# corner before it moves: the constraints hold every clock pin to 60 ps at
# every corner, and a pin moved on the estimate keeps 5 ps for its route.
# A later clock adds about one buffer's delay at the slow corner (the step).
# The setup and hold margins are the first round's (flow/eco.tcl gives the
# measurement they rest on); on top-018, before changed nets kept their
# estimate apart from stale wires, this round's estimate and routed result
# were 12 ps of setup and 13 ps of hold apart, and its margins were 18 and
# 20 ps. Slew is repaired with a margin of its own (a pin repaired on the
# estimate read 325.5 ps against 320 ps once routed).
set eco_setup_margin 8
set eco_hold_margin 5
set eco_slew_margin 10
set eco_clock_slew 55.0
set eco_clock_reach 30.0
set eco_skew_step 25.0

# The shift report also lists the endpoints whose shift hold falls short of
# the margin, with their worst slack over the corners: before the repairs
# for the delay cells, and after them for the record.
set ::clock_tree_built 1
if {[info exists ::env(ECO_TASK)]} {
  eco_task
  if {$::env(ECO_TASK) eq "shift"} {
    if {$::env(ECO_STAGE) ne "before"} {
      set shift_list [file rootname $shift_list]_$::env(ECO_STAGE).txt
    }
    set short {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $short $name] || $slack < [dict get $short $name]} {
        dict set short $name $slack
      }
    }
    set channel [open $shift_list w]
    dict for {name slack} $short {
      puts $channel [list $name [format %.2f $slack]]
    }
    close $channel
    puts "eco: [dict size $short] endpoints short of hold in shift, $::env(ECO_STAGE)"
  }
  exit
}

set start [clock seconds]
load_stage $input
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The placement estimate comes before the extraction, so that the nets the
# repairs touch are estimated again while the others keep their extracted
# values.
set routed_cells [routed_cells $block]
set routed_nets [routed_nets $block]
renew_estimate $input_spef
read_sdc $sdc_func

record_header
record_violations before func
eco_session flow/eco_final.tcl shift $input $input_spef before

global_route -start_incremental

proc update_estimate {} {
  global input_spef
  renew_estimate $input_spef
}

# A clock pin over the slew limit sits far out on its leaf net. It moves to
# the leaf net within reach whose other sinks arrive closest to it, if that
# is within the balance tolerance, and the move stands if the slew then
# keeps the limit at every pin of both nets.
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the head of a clock net's domain: the first clock gate, group buffer,
# memory clock buffer or tap above it
proc clock_head {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [regexp {^clk(free|mem|tap)_} $name]
        || !([string match BUF* $master] || [string match INV* $master])} {
      return $name
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return $name
    }
  }
}

proc leaf_nets_near {x y reach head} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [box_center [$inst getBBox]] bx by
    if {abs($bx - $x) > $reach || abs($by - $y) > $reach} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf && [clock_head $net] eq $head} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc relieve_clock_slew {} {
  global eco_clock_slew eco_clock_reach tree_balance_tolerance
  set block [ord::get_db_block]
  set moved 0
  set buffered 0
  set left {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $eco_clock_slew} continue
    set name [get_full_name $pin]
    set iterm [db_iterm $pin]
    set old_net [$iterm getNet]
    set arrival [get_property $pin arrival_max_rise]
    lassign [box_center [[$iterm getInst] getBBox]] x y
    set reach [expr {int($eco_clock_reach * [$block getDbUnitsPerMicron])}]
    set best ""
    set best_error 0.0
    foreach net [leaf_nets_near $x $y $reach [clock_head $old_net]] {
      if {$net eq $old_net} continue
      set values {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} continue
        lappend values [get_property [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]] arrival_max_rise]
      }
      if {![llength $values]} continue
      set error [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $arrival)}]
      if {$error <= $tree_balance_tolerance && ($best eq "" || $error < $best_error)} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      if {[buffer_far_sink $pin $x $y]} {
        incr buffered
      } else {
        lappend left [format "%s %.1f ps" $name $slew]
      }
      continue
    }
    $iterm disconnect
    $iterm connect $best
    update_estimate
    set new_slew [expr {max([net_sink_slew $best], [net_sink_slew $old_net])}]
    if {$new_slew > $eco_clock_slew} {
      $iterm disconnect
      $iterm connect $old_net
      update_estimate
      lappend left [format "%s %.1f ps (%.1f ps on %s)" $name $slew $new_slew [$best getName]]
      continue
    }
    incr moved
    puts [format "eco: %s moved from %s to %s, slew %.1f to %.1f ps, arrival %.1f ps off" \
      $name [$old_net getName] [$best getName] $slew [get_property $pin slew_max] $best_error]
  }
  foreach item $left {
    puts "eco: clock pin over the slew limit left: $item"
  }
  return [list $moved $buffered [llength $left]]
}

# With no such net in the same domain, the pin gets a clock buffer of its
# own beside it, which takes over the long wire at its input, if the paths
# that its register launches keep a buffer's delay plus the margin.
proc buffer_far_sink {pin x y} {
  global eco_setup_margin eco_skew_step eco_clock_slew cts_buffers
  set room [launch_room [list [get_full_name $pin]]]
  if {$room eq "" || $room < $eco_skew_step + $eco_setup_margin} {
    puts [format "eco: %s keeps its clock net, %s ps of room" [get_full_name $pin] $room]
    return 0
  }
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $pin -buffer_name clkslew -net_name clkslew
  set buffer [[ord::get_db_block] findInst [pin_driver_cell $pin]]
  $buffer setLocation $x $y
  update_estimate
  puts [format "eco: %s behind %s, slew %.1f ps, arrival %.1f ps" [get_full_name $pin] [$buffer getName] \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  return 1
}

# A net of the tree above the leaves whose far inputs read over the slew
# limit on the extraction gets a repeater of its driver's kind halfway
# between the driver and the centre of its loads, which takes all the
# loads, and both nets are routed again. On run release-1.1e the net from
# clkreach_9_0 to two leaf buffers of u_write_b.first_clock, 50 um apart
# across the channel, was routed in 148 um down past the partition u_link2
# and over it on M7, and its inputs read 74.7 ps at SS (70.9 ps at TT)
# against the 60 ps that the constraints hold every clock pin to.
proc repeat_slow_tree_nets {} {
  global eco_clock_slew
  set block [ord::get_db_block]
  set repeated 0
  set done {}
  foreach item [worst_clock_tree_inputs 20] {
    lassign $item slew name net_name
    if {$slew <= $eco_clock_slew || [dict exists $done $net_name]} continue
    dict set done $net_name 1
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [$net getBTerms] ne ""} {
      puts "eco: tree net $net_name over the slew limit ($name $slew ps) has no driver cell, left"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [$load getAvgXY] found_load x y
      if {!$found || !$found_load} {
        error "eco: no location on tree net $net_name"
      }
      lappend xs $x
      lappend ys $y
    }
    set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set pins {}
    foreach load $loads {
      set pin_name [[$load getInst] getName]/[[$load getMTerm] getName]
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]
      }
      if {[llength $pin] != 1} {
        error "eco: the timer has no pin $pin_name"
      }
      lappend pins $pin
    }
    set master [[[$driver getInst] getMaster] getName]
    set label eco2_tree_[incr repeated]
    insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $label -net_name $label
    set inst [$block findInst [pin_driver_cell [lindex $pins 0]]]
    $inst setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $inst setPlacementStatus PLACED
    update_estimate
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "eco: tree net %s, %d loads up to %.1f ps, behind %s (%s), now up to %.1f ps on the estimate" \
      $net_name [llength $loads] $slew [$inst getName] $master $worst]
  }
  return $repeated
}

# the least setup slack on the paths that the registers of some clock pins
# launch
proc launch_room {clock_pins} {
  set room ""
  foreach name $clock_pins {
    set inst [get_cells -of_objects [get_pins $name]]
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set room [expr {$room eq "" ? $slack : min($room, $slack)}]
      }
    }
  }
  return $room
}

# Endpoints that still miss setup get a later clock: their registers' clock
# pins on one leaf net go behind a clock buffer of their own, if every path
# that those registers launch keeps the step plus the margin. Hold into them
# is repaired afterwards.
proc skew_late_endpoints {} {
  global eco_setup_margin eco_skew_step cts_buffers
  set buffer [lindex $cts_buffers 0]
  set by_net {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin]} continue
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict set by_net $net [get_full_name $clock_pin] [sta::time_sta_ui [$end slack]]
  }
  set skewed 0
  set count 0
  dict for {net pins} $by_net {
    set need [expr {$eco_setup_margin - min(0.0, [tcl::mathfunc::min {*}[dict values $pins]])}]
    set room [launch_room [dict keys $pins]]
    if {$room eq "" || $room < $eco_skew_step + $eco_setup_margin} {
      puts [format "eco: %d endpoints on %s keep their clock, %.1f ps of room for %.1f ps" \
        [dict size $pins] $net [expr {$room eq "" ? 0.0 : $room}] $need]
      continue
    }
    incr count
    set label clkskew_$count
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [dict keys $pins]] -buffer_name $label -net_name ${label}_clk
    update_estimate
    set worst [tcl::mathfunc::min {*}[lmap name [dict keys $pins] {
      get_property [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction == input && name == D"] slack_max
    }]]
    incr skewed [dict size $pins]
    puts [format "eco: %d endpoints on %s behind %s, worst setup %.1f ps" [dict size $pins] $net $label $worst]
  }
  return $skewed
}

# Hold misses of the shift mode (a scan input port into a partition's
# chain, or a register port input whose budget counts from a core register
# in shift) get delay cells ahead of the endpoint, each sized on its
# fast-corner delay until the listed shortfall and the margin are covered,
# while functional setup keeps its margin. An endpoint whose functional hold
# also falls short of the margin is the functional repair's. Run top-022 left
# u_registers.request_q at -5.1 ps in shift at FF (-6.3 ps in this list),
# since this step then passed over every endpoint timed in both modes, its
# functional hold of 42.9 ps included.
proc delay_shift_endpoints {list_file} {
  global hold_cells hold_margin dont_use eco_setup_margin
  set channel [open $list_file]
  set entries [split [string trim [read $channel]] "\n"]
  close $channel
  unset_dont_use [get_lib_cells $hold_cells]
  set added 0
  foreach entry $entries {
    if {$entry eq ""} continue
    lassign $entry name slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "eco: shift endpoint $name not found"
    }
    set func_slack [get_property $pin slack_min]
    set timed [expr {[string is double -strict $func_slack] && $func_slack < 1.0e6}]
    if {$timed && $func_slack < $hold_margin} {
      puts [format "eco: shift endpoint %s short of hold in func as well (%.1f ps), left to that repair" $name $func_slack]
      continue
    }
    set need [expr {$hold_margin - $slack}]
    set delay 0.0
    set short_of_setup 0
    while {$delay < $need && !$short_of_setup} {
      set label eco_shift_[incr added]
      insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -buffer_name $label -net_name $label
      set label [pin_driver_cell $pin]
      set index 0
      set step [cell_delay_min $label]
      while {$delay + $step < $need && $index + 1 < [llength $hold_cells]} {
        replace_cell $label [lindex $hold_cells [incr index]]
        if {$timed && [get_property $pin slack_max] < $eco_setup_margin} {
          replace_cell $label [lindex $hold_cells [incr index -1]]
          set short_of_setup 1
          break
        }
        set step [cell_delay_min $label]
      }
      set delay [expr {$delay + $step}]
      if {$timed && [get_property $pin slack_max] < $eco_setup_margin} {
        set short_of_setup 1
      }
    }
    if {$short_of_setup} {
      puts [format "eco: shift endpoint %s stops short of the hold margin, at the functional setup margin" $name]
    }
    set setup [get_property $pin slack_max]
    puts [format "eco: shift endpoint %s, %.1f ps short, %.1f ps of delay added, functional setup %s" $name $slack $delay $setup]
  }
  set_dont_use $dont_use
  return $added
}

# a cell's smallest delay from A to Y over the corners, rise and fall
proc cell_delay_min {name} {
  set delays {}
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value]} {
        lappend delays $value
      }
    }
  }
  if {![llength $delays]} {
    error "eco: no delay for $name"
  }
  return [tcl::mathfunc::min {*}$delays]
}

# clock pins over the slew limit, and nets of the tree above them
lassign [relieve_clock_slew] clock_moved clock_buffered clock_left
set tree_repeated [repeat_slow_tree_nets]

# slew and capacitance, with the margin in percent of the limits; a load
# pin that still reads over the slew limit on its extracted wire is split
# from its driver, and its new nets repaired
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set slew_split [split_slow_loads $build/reports/${record_name}_slew_split.txt BUFx4f_ASAP7_75t_R eco2_slew]
if {$slew_split} {
  update_estimate
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
}

# setup, then a later clock where sizing and buffering fell short
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
set skewed [skew_late_endpoints]

# hold in the functional mode, without giving setup up
set hold_margin $eco_hold_margin
repair_hold
mend_hold eco2_hold $eco_setup_margin

# The mend judges each pin right after its own edits. On the first try of
# this round a state memory's mask pins read -3.0 ps once the estimate was
# brought up to date, after the mend had left them at the margin; so the
# estimate is renewed and the mend runs once more on what still falls short.
update_estimate
mend_hold eco2_hold_again $eco_setup_margin

# hold misses of the shift mode alone
set shift_cells [delay_shift_endpoints $shift_list]

set changed [legalize_changed $block $routed_cells]

# the repairs' own estimate, against which the routed result is measured;
# a dry run stops here, to judge the repairs before a detailed route
record_violations estimate func
set estimated [endpoint_slacks 20]
if {[info exists ::env(ECO_DRY_RUN)]} {
  puts [read [set channel [open $record]]][close $channel]
  exit
}

set rerouted [reroute_changed $block $changed $routed_nets $drc_report]
save_stage $output

# violations after, on the parasitics of the new routing
eco_session flow/eco_final.tcl extract $output $build/6_4_eco.spef
read_extraction $build/6_4_eco.spef
read_sdc $sdc_func
record_violations after func
# the slowest inputs of the trees above the register clock pins, on the
# extraction, which the own clock slew check holds to 60 ps at SS
foreach item [worst_clock_tree_inputs 5] {
  puts [format "eco: clock tree input %s %.1f ps on the extraction (%s)" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
record_agreement $estimated [endpoint_slacks 20 [dict keys $estimated]]
eco_session flow/eco_final.tcl shift $output $build/6_4_eco.spef after

record_changes $block $routed_cells $rerouted $drc_report $start [list \
  "clock pins moved to a nearer leaf net: $clock_moved, given a buffer of their own: $clock_buffered, left over the slew limit: $clock_left" \
  "tree nets over the slew limit given a repeater halfway: $tree_repeated" \
  "load pins over the slew limit given a buffer halfway from their driver: $slew_split" \
  "endpoints given a later clock: $skewed" \
  "delay cells for shift hold: $shift_cells"]
