source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/eco_common.tcl
if {[file exists flow/$block_name/tree.tcl]} {
  source flow/$block_name/tree.tcl
}

set record_name 6_3_eco
set record $build/reports/$record_name.txt
set drc_report $build/reports/6_3_eco_drc.rpt

# The repairs judge the nets they change on the placement estimate, which
# the routed result differs from, and the top's partitions on their views,
# which differ from flat timing. Both were measured, and the margins cover
# the sum. On run top-022 this round's estimate read, on the worst 20
# endpoints of each check and corner, at most 3.5 ps more setup slack than
# routed (SS) and 1.7 ps less hold slack (FF); the partition views read
# setup at SS within 4.4 ps and hold at FF within 2.0 ps of flat timing on
# top-021. Setup keeps 8 ps and hold 5 ps (top-019 to top-022 had 10 and 15
# here, and 18 and 20 in the second round, set before the estimate kept
# changed nets apart).
set eco_setup_margin 8
set eco_hold_margin 5

set ::clock_tree_built 1
if {[info exists ::env(ECO_TASK)]} {
  eco_task
  exit
}

set start [clock seconds]
load_stage $build/6_2_route.odb
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# extracted parasitics, the same for both corners since the kit has one set
# of rules
eco_session flow/eco.tcl extract $build/6_2_route.odb $build/6_2_route.spef

# The placement estimate comes before the extraction, so that the nets the
# repairs touch are estimated again while the others keep their extracted
# values. The routed estimate can't serve, since the routes that the global
# router takes from the wires miss pins of some nets (RSZ-0074).
set routed_cells [routed_cells $block]
set routed_nets [routed_nets $block]
renew_estimate $build/6_2_route.spef

# The port budgets count from a reference register that the constraints
# choose when they are read, so they are read again over the extraction, as
# the sign-off command reads them. Read over the placement estimate, the
# budgets of top-020 read 12.8 ps apart from the command's at SS.
read_sdc $sdc_func

# violations before
record_header
record_violations before func
eco_session flow/eco.tcl shift $build/6_2_route.odb $build/6_2_route.spef before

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
  set update {renew_estimate $build/6_2_route.spef}
  rebalance_groups e {} $update
  realign_shift_trees e {} $update
  read_sdc $sdc_func
}

# slew and capacitance; a load pin that still reads over the slew limit on
# its extracted wire is split from its driver, and its new nets repaired
repair_design
set slew_split [split_slow_loads $build/reports/${record_name}_slew_split.txt BUFx4f_ASAP7_75t_R eco_slew]
if {$slew_split} {
  renew_estimate $build/6_2_route.spef
  repair_design
}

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
# for the nets that the repair estimates, without giving setup up, and one
# delay cell for each endpoint that the repair leaves.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
set hold_margin $eco_hold_margin
repair_hold
if {[info exists hold_cells]} {
  mend_hold eco_hold $eco_setup_margin 1
}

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
save_stage $build/6_3_eco.odb

# violations after, on the parasitics of the new routing
eco_session flow/eco.tcl extract $build/6_3_eco.odb $build/6_3_eco.spef
read_extraction $build/6_3_eco.spef
read_sdc $sdc_func
record_violations after func
# the slowest inputs of the trees above the register clock pins, on the
# extraction, which the own clock slew check holds to 60 ps at SS
foreach item [worst_clock_tree_inputs 5] {
  puts [format "eco: clock tree input %s %.1f ps on the extraction (%s)" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
record_agreement $estimated [endpoint_slacks 20 [dict keys $estimated]]
eco_session flow/eco.tcl shift $build/6_3_eco.odb $build/6_3_eco.spef after

record_changes $block $routed_cells $rerouted $drc_report $start [list \
  "load pins over the slew limit given a buffer halfway from their driver: $slew_split" \
  "hold cells sized down on paths short of setup: [dict size $relieved]" \
  "cells legalized: [llength $changed]"]
