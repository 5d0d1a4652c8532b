# The last ECO step on the routed database: hold and then setup misses of a
# few ps mended by threshold voltage alone. For hold, a cell on the short
# path takes the next slower flavor (SL to L to R), which shares its layout,
# so no cell moves and no wire changes, and the extraction of the second
# round stays exact. A swap stands only while every path through the cell
# keeps the setup margin.
# When the data path has no slower flavor left, the launching register's
# leaf clock buffer may take one (run top-019's last two mask pins stayed at
# -0.6 ps with every cell of their data path at the slowest flavor).
# Record: reports/6_5_eco.txt.
source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/eco_common.tcl

set input $build/6_4_eco.odb
set input_spef $build/6_4_eco.spef
set output $build/6_5_eco.odb
set record_name 6_5_eco
set record $build/reports/$record_name.txt

# the hold to reach, and the setup that a swap must leave on its cell (this
# session reads setup about 12 ps below the sign-off command on the same
# layout: -5.4 against +6.5 ps on top-018)
set eco_vt_hold_margin 3.0
set eco_vt_setup_margin 10.0
set eco_vt_rounds 8

set ::clock_tree_built 1
set start [clock seconds]
load_stage $input
set block [ord::get_db_block]
set routed_cells [routed_cells $block]
set routed_nets [routed_nets $block]
renew_estimate $input_spef
read_sdc $sdc_func

record_header
record_violations before func

# the next flavor of a cell in the order SL, L, R: slower towards R,
# faster towards SL; none past either end
proc next_flavor {master direction} {
  set order {SL L R}
  if {![regexp {^(.*)_(SL|L|R)$} $master -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return ${base}_[lindex $order $index]
}

# a cell or pin of the database found by the timer: the database keeps a
# bus register's brackets escaped, as the timer's patterns want them, and a
# plain name with brackets is escaped when it finds no single object
proc timer_object {kind name} {
  set found [get_$kind -quiet $name]
  if {[llength $found] != 1} {
    set found [get_$kind -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {[llength $found] != 1} {
    error "eco: the timer finds no single [string trimright $kind s] $name"
  }
  return $found
}

proc timer_cell {name} {
  return [timer_object cells $name]
}

proc timer_pin {name} {
  return [timer_object pins $name]
}

proc worst_output_setup {name} {
  set worst ""
  set cell [timer_cell $name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

proc worst_input_hold {name} {
  set worst ""
  set cell [timer_cell $name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# the combinational cells of an endpoint's worst hold (min) or setup (max)
# path, endpoint first.
# The path's pins begin with the clock network when a register launches it,
# which is left alone: the cells are taken after the launching register, or
# after the input port when no register launches the path. The names are
# taken before any other timing query, which could free the path.
proc path_cells {pin delay} {
  set ::launch_register ""
  set items {}
  foreach end [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] {
    # the path's pins may come endpoint first; they are taken from the start
    set pins [[$end path] pins]
    if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
      set pins [lreverse $pins]
    }
    foreach path_pin $pins {
      if {[$path_pin is_top_level_port]} {
        lappend items port ""
        continue
      }
      set inst [$path_pin instance]
      if {$inst eq "NULL"} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {[regexp {^(SDF|DFF|DHL|DLL)} [[$db_inst getMaster] getName]]} {
        lappend items register $db_inst
      } else {
        lappend items cell [$db_inst getName]
      }
    }
  }
  set first -1
  set index 0
  foreach {kind value} $items {
    if {$kind eq "register" && $first < 0} {
      set first $index
      set ::launch_register $value
    }
    incr index
  }
  if {$first < 0} {
    set index 0
    foreach {kind value} $items {
      if {$kind eq "port"} {
        set first $index
        break
      }
      incr index
    }
  }
  set cells {}
  set index 0
  foreach {kind value} $items {
    if {$index > $first && $kind eq "cell" && [lsearch -exact $cells $value] < 0} {
      lappend cells $value
    }
    incr index
  }
  return [lreverse $cells]
}

# With the data path at its slowest, the leaf clock buffer of the launching
# register takes a slower flavor, if every register on its leaf net keeps the
# setup margin on the paths that it launches and the hold margin on those
# that it captures.
proc slow_launch_leaf {register} {
  global eco_vt_setup_margin eco_vt_hold_margin swaps
  set net [[$register findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set master [[$driver getMaster] getName]
  set slower [next_flavor $master slower]
  if {$slower eq ""} {
    return 0
  }
  swap_master [$driver getName] $slower
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    set setup [worst_output_setup $name]
    set hold [worst_input_hold $name]
    if {($setup ne "" && $setup < $eco_vt_setup_margin) || ($hold ne "" && $hold < $eco_vt_hold_margin)} {
      swap_master [$driver getName] $master
      puts [format "eco: %s keeps %s: %s would have setup %s ps and hold %s ps" [$driver getName] $master $name $setup $hold]
      return 0
    }
  }
  lappend swaps "[$driver getName] $master $slower (leaf clock buffer)"
  return 1
}

# The swaps go through the database, not the resizer, so that the nets keep
# their extracted parasitics.
proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set target [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "eco: cannot swap $name to $master"
  }
  $inst swapMaster $target
}

set names {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_vt_hold_margin] {
  lappend names [get_full_name [$end pin]]
}
set swaps {}
# pins are found by name each time, since a swap makes new pin objects
foreach name $names {
  set before [get_property [get_pins $name] slack_min]
  for {set round 0} {$round < $eco_vt_rounds && [get_property [get_pins $name] slack_min] < $eco_vt_hold_margin} {incr round} {
    set done 0
    foreach cell [path_cells [get_pins $name] min] {
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL"} {
        error "eco: no cell $cell on the path to $name"
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
      set slower [next_flavor $master slower]
      if {$slower eq ""} continue
      swap_master $cell $slower
      set setup [worst_output_setup $cell]
      if {$setup ne "" && $setup < $eco_vt_setup_margin} {
        swap_master $cell $master
        continue
      }
      lappend swaps "$cell $master $slower"
      set done 1
      break
    }
    if {!$done && $::launch_register ne ""} {
      set done [slow_launch_leaf $::launch_register]
    }
    if {!$done} break
  }
  set pin [get_pins $name]
  if {![llength $pin]} {
    error "eco: endpoint $name not found by the timer"
  }
  puts [format "eco: %s hold %.1f to %.1f ps" $name $before [get_property $pin slack_min]]
}

# Setup misses mended by threshold voltage the other way: a cell of the
# long path takes the next faster flavor (R to L to SL). The rounds' setup
# repair leaves the flip-flops alone, since the scan flip-flops are kept
# from the resizer, and on release 1.1's first full run it had left every
# gate of the last long paths at the fastest flavor (u_playout.data_phase
# to u_state_a.update_data, -8.0 ps at SS after the second round), with
# both registers at R. So the launching and the capturing register are
# tried first, then any slower gate of the path, endpoint first. A swap
# stands only while the endpoint gains, every pin of the cell keeps the
# rounds' hold margin, and its inputs keep their setup or the target.
set eco_vt_setup_target 5.0
set eco_vt_setup_hold_margin 5.0

proc cell_slacks {name} {
  set hold ""
  set input_setup ""
  foreach pin [get_pins -of_objects [timer_cell $name]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set hold [expr {$hold eq "" ? $slack : min($hold, $slack)}]
    }
    if {[get_property $pin direction] eq "input"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set input_setup [expr {$input_setup eq "" ? $slack : min($input_setup, $slack)}]
      }
    }
  }
  return [list $hold $input_setup]
}

# one swap to the next faster flavor of a cell for the endpoint, kept when
# it gains and holds
proc try_faster {cell endpoint} {
  global eco_vt_setup_target eco_vt_setup_hold_margin swaps
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    error "eco: no cell $cell on the path to $endpoint"
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 0
  }
  set faster [next_flavor $master faster]
  if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
    return 0
  }
  set before [get_property [timer_pin $endpoint] slack_max]
  lassign [cell_slacks $cell] hold_before setup_before
  swap_master $cell $faster
  set after [get_property [timer_pin $endpoint] slack_max]
  lassign [cell_slacks $cell] hold setup
  set setup_floor [expr {$setup_before eq "" ? $eco_vt_setup_target : min($setup_before, $eco_vt_setup_target)}]
  if {$after <= $before + 0.1 || ($hold ne "" && $hold < $eco_vt_setup_hold_margin) ||
      ($setup ne "" && $setup < $setup_floor)} {
    swap_master $cell $master
    return 0
  }
  lappend swaps "$cell $master $faster (setup [format %.1f $before] to [format %.1f $after] ps at $endpoint)"
  return 1
}

set setup_names {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_vt_setup_target] {
  lappend setup_names [get_full_name [$end pin]]
}
foreach name $setup_names {
  set before [get_property [timer_pin $name] slack_max]
  for {set round 0} {$round < $eco_vt_rounds && [get_property [timer_pin $name] slack_max] < $eco_vt_setup_target} {incr round} {
    set cells [path_cells [timer_pin $name] max]
    set candidates {}
    if {$::launch_register ne ""} {
      lappend candidates [$::launch_register getName]
    }
    set capture [[timer_pin $name] instance]
    if {$capture ne "NULL"} {
      lappend candidates [[sta::sta_to_db_inst $capture] getName]
    }
    set done 0
    foreach cell [concat $candidates $cells] {
      if {[try_faster $cell $name]} {
        set done 1
        break
      }
    }
    if {!$done} break
  }
  puts [format "eco: %s setup %.1f to %.1f ps" $name $before [get_property [timer_pin $name] slack_max]]
}

# the extraction read again, which the swaps left valid, for the record
renew_estimate $input_spef
record_violations after func
save_stage $output

set channel [open $record a]
puts $channel ""
puts $channel "threshold voltage swaps: [llength $swaps]"
foreach swap $swaps {
  puts $channel "  $swap"
}
puts $channel "run time: [expr {[clock seconds] - $start}] s"
close $channel
puts [read [set channel [open $record]]][close $channel]
