# The last ECO step on the routed database: hold misses of a few ps mended
# by threshold voltage alone. A cell on the short path takes the next slower
# flavor (SL to L to R), which shares its layout, so no cell moves and no
# wire changes, and the extraction of the second round stays exact. A swap
# stands only while every path through the cell keeps the setup margin.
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

proc slower_flavor {master} {
  if {[regexp {^(.*)_SL$} $master -> base]} {
    return ${base}_L
  }
  if {[regexp {^(.*)_L$} $master -> base]} {
    return ${base}_R
  }
  return ""
}

# a cell of the database found by the timer: the database keeps a bus
# register's brackets escaped, as the timer's patterns want them, and a
# plain name with brackets is escaped first
proc timer_cell {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    set cell [get_cells -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {[llength $cell] != 1} {
    error "eco: the timer finds no single cell $name"
  }
  return $cell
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

# the combinational cells of an endpoint's worst hold path, endpoint first.
# The path's pins begin with the clock network when a register launches it,
# which is left alone: the cells are taken after the launching register, or
# after the input port when no register launches the path. The names are
# taken before any other timing query, which could free the path.
proc short_path_cells {pin} {
  set ::launch_register ""
  set items {}
  foreach end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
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
  set slower [slower_flavor $master]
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
    foreach cell [short_path_cells [get_pins $name]] {
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL"} {
        error "eco: no cell $cell on the path to $name"
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
      set slower [slower_flavor $master]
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
