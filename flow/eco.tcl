source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/scan.tcl
source flow/clock.tcl
if {[file exists flow/$block_name/tree.tcl]} {
  source flow/$block_name/tree.tcl
}

set record $build/reports/6_3_eco.txt
set eco_setup_margin 0
set eco_hold_margin $hold_margin
if {[file exists flow/$block_name/eco.tcl]} {
  source flow/$block_name/eco.tcl
}

proc read_extraction {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# violations of one mode at each corner, a row each in the record
proc record_violations {stage mode} {
  global corners record build
  set channel [open $record a]
  foreach corner $corners {
    set row [list $stage $mode $corner]
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
      set failing 0
      set total 0.0
      foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$slack < 0} {
          incr failing
          set total [expr {$total + $slack}]
        }
      }
      lappend row [format %.1f $worst] $failing [format %.1f $total]
    }

    # slew, capacitance and fanout from the checker's own listing
    set listing $build/reports/6_3_eco_electrical_${stage}_${mode}_$corner.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $listing
    set counts {slew 0 capacitance 0 fanout 0}
    set worst_slew 0.0
    set check ""
    set listing_channel [open $listing]
    foreach line [split [read $listing_channel] "\n"] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
      if {![regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} continue
      dict incr counts $check
      if {$check eq "slew"} {
        set worst_slew [expr {min($worst_slew, $slack)}]
      }
    }
    close $listing_channel
    lappend row [dict get $counts slew] [format %.1f $worst_slew] [dict get $counts capacitance] [dict get $counts fanout]
    puts $channel [format "%-7s %-6s %-6s %9s %7s %9s %9s %7s %9s %6s %9s %5s %8s" {*}$row]
  }
  close $channel
}

# Extraction and the shift reports run in sessions of their own. The
# extractor rewrites the wires of every net in the database, and a detailed
# route after it read some 730,000 violations into a routing that had none.
# One session holds the constraints of one mode, and the shift constraints
# can't be read over the functional ones.
proc eco_session {task database spef {stage ""}} {
  exec env ECO_TASK=$task ECO_DATABASE=$database ECO_SPEF=$spef ECO_STAGE=$stage \
    [info nameofexecutable] -exit -no_init flow/eco.tcl >@ stdout 2>@ stderr
}

# a shift report keeps the enable free, as in the flow, since OpenSTA passes
# no edge through a clock gate whose test enable is held at 1
set ::clock_tree_built 1
if {[info exists ::env(ECO_TASK)]} {
  read_db $::env(ECO_DATABASE)
  if {$::env(ECO_TASK) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
  } else {
    read_sdc $sdc_shift
    source $platform/setRC.tcl
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock scan_clk 5000 [get_ports scan_en]
    read_extraction $::env(ECO_SPEF)
    record_violations $::env(ECO_STAGE) shift
  }
  exit
}

set start [clock seconds]
load_stage $build/6_2_route.odb
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics, the same for both corners since the kit has one set
# of rules
eco_session extract $build/6_2_route.odb $build/6_2_route.spef

# The placement estimate comes before the extraction, so that the nets the
# repairs touch are estimated again while the others keep their extracted
# values. The routed estimate can't serve, since the routes that the global
# router takes from the wires miss pins of some nets (RSZ-0074).
estimate_parasitics -placement
read_extraction $build/6_2_route.spef

# violations before
set channel [open $record w]
puts $channel [format "%-7s %-6s %-6s %9s %7s %9s %9s %7s %9s %6s %9s %5s %8s" stage mode corner \
  setup_ps failing tns_ps hold_ps failing ths_ps slews worst_ps caps fanouts]
close $channel
record_violations before func
eco_session shift $build/6_2_route.odb $build/6_2_route.spef before

# cells and nets as routed
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  return [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }]
}
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
set routed_nets {}
foreach net [signal_nets $block] {
  dict set routed_nets [$net getName] [net_pins $net]
}

# The repairs judge the functional mode as the sign-off does, with the scan
# enable held at 0. Left free, it let hold repair delay functional inputs for
# paths that only exist in shift (top-013), and the shift paths were balanced
# at their cause by the shift taps of the tree.
global_route -start_incremental

# A level that built its own tree balances its groups and shift trees again
# on the extraction, since the global-route estimate read the groups of
# top-015 30 to 71 ps later than the extraction, and unevenly. The port
# budgets then follow the new tree.
if {[llength [info procs rebalance_groups]]} {
  set update {estimate_parasitics -placement; read_extraction $build/6_2_route.spef}
  rebalance_groups e {} $update
  realign_shift_trees e {} $update
  read_sdc $sdc_func
}

# slew and capacitance
repair_design

# Hold cells on paths that miss setup at the slow corner are sized down
# while the hold slack through them keeps the flow's margin, since the hold
# repair stacked them against a fast corner that doesn't need them all. They
# are not taken out, because merging the two nets' routes stops on this
# database (GRT-0703).
set relieved {}
if {[info exists hold_cells]} {
  set short_ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    set cells {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [get_property $inst ref_name] in $hold_cells} {
        lappend cells [get_full_name $inst]
      }
    }
    if {[llength $cells]} {
      lappend short_ends [$end pin] [lsort -unique $cells]
    }
  }
  foreach {endpoint cells} $short_ends {
    foreach name $cells {
      if {[get_property $endpoint slack_max] >= $eco_setup_margin} break
      set master [get_property [get_cells $name] ref_name]
      set index [lsearch $hold_cells $master]
      while {$index > 0} {
        incr index -1
        replace_cell $name [lindex $hold_cells $index]
        if {[get_property [get_pins $name/Y] slack_min] < $eco_hold_margin} {
          replace_cell $name $master
          break
        }
        set master [lindex $hold_cells $index]
        dict set relieved $name $master
      }
    }
  }
  puts "eco: [dict size $relieved] hold cells sized down on [expr {[llength $short_ends] / 2}] endpoints"
}

# Setup by sizing and threshold voltage only: a buffer's new net would be
# judged on the placement estimate, and on top-013 such buffering made the
# worst path 17 ps worse once routed. Then hold, with the ECO's own margin
# for the nets that the repair estimates, without giving setup up.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
set hold_margin $eco_hold_margin
repair_hold

# Endpoints that the hold repair leaves (RSZ-0064) get a delay cell of their
# own, sized up while setup keeps its margin.
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
  set mended 0
  set short_pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [$end pin]
    if {![$pin is_top_level_port] && [get_property $pin slack_max] >= $eco_setup_margin} {
      lappend short_pins $pin
    }
  }
  foreach pin $short_pins {
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -buffer_name eco_hold_[incr mended] -net_name eco_hold_$mended
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    set index 0
    while {[get_property $pin slack_min] < $hold_margin && $index + 1 < [llength $hold_cells]} {
      incr index
      replace_cell $name [lindex $hold_cells $index]
      if {[get_property $pin slack_max] < $eco_setup_margin} {
        replace_cell $name [lindex $hold_cells [incr index -1]]
        break
      }
    }
  }
  set_dont_use $dont_use
  puts "eco: $mended delay cells put ahead of endpoints that the hold repair left"
}

# Legalize only what changed: cells that are new, moved or resized to another
# footprint. A cell that only changed its threshold voltage keeps its place
# and its wires, since the three flavors share their layout, and rerouting
# the scan enable and clock nets of every swapped flop floods the router.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_cells $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $routed_cells $name] routed_master x y
  if {[list $x $y] ne [$inst getOrigin] || [regsub {_(R|L|SL)$} $master ""] ne [regsub {_(R|L|SL)$} $routed_master ""]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# a dry run stops here, to judge the repairs before a detailed route
if {[info exists ::env(ECO_DRY_RUN)]} {
  record_violations estimate func
  puts [read [set channel [open $record]]][close $channel]
  exit
}

# nets whose pins changed, or which reach a changed cell, lose their wires
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
set largest 0
dict for {name net} $rerouted {
  set largest [expr {max($largest, [llength [$net getITerms]])}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets to route again, the largest with $largest pins"
global_route -end_incremental
detailed_route -output_drc $build/reports/6_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
save_stage $build/6_3_eco.odb

# violations after, on the parasitics of the new routing
eco_session extract $build/6_3_eco.odb $build/6_3_eco.spef
set_case_analysis 0 [get_ports scan_en]
read_extraction $build/6_3_eco.spef
record_violations after func
eco_session shift $build/6_3_eco.odb $build/6_3_eco.spef after

# what the round changed
set added {}
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_cells $name]} {
    dict incr added $master
    continue
  }
  set routed_master [lindex [dict get $routed_cells $name] 0]
  if {$master eq $routed_master} continue
  if {[regsub {_(R|L|SL)$} $master ""] eq [regsub {_(R|L|SL)$} $routed_master ""]} {
    incr swapped
  } else {
    incr resized
  }
}
set removed 0
dict for {name cell} $routed_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set drc 0
if {[file exists $build/reports/6_3_eco_drc.rpt]} {
  set channel [open $build/reports/6_3_eco_drc.rpt]
  set drc [regexp -all {violation type} [read $channel]]
  close $channel
}
set channel [open $record a]
puts $channel ""
puts $channel "hold cells sized down on paths short of setup: [dict size $relieved]"
puts $channel "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {master count} [lsort -stride 2 $added] {string cat "$master $count"}] {, }])"
puts $channel "cells resized: $resized, threshold voltage swapped: $swapped, removed: $removed, legalized: [llength $changed]"
puts $channel "nets rerouted: [dict size $rerouted], router violations: $drc"
puts $channel "run time: [expr {[clock seconds] - $start}] s"
close $channel
puts [read [set channel [open $record]]][close $channel]
