# Procedures of the ECO rounds on a routed database: the record of
# violations, sessions of their own for extraction and the shift reports,
# the estimate of what a round changed, and the legalization and rerouting
# of those changes.

proc read_extraction {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc record_header {} {
  global record
  set channel [open $record w]
  puts $channel [format "%-7s %-6s %-6s %9s %7s %9s %9s %7s %9s %6s %9s %5s %8s" stage mode corner \
    setup_ps failing tns_ps hold_ps failing ths_ps slews worst_ps caps fanouts]
  close $channel
}

# violations of one mode at each corner, a row each in the record
proc record_violations {stage mode} {
  global corners record build record_name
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
    set listing $build/reports/${record_name}_electrical_${stage}_${mode}_$corner.txt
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
# can't be read over the functional ones. The script runs again with
# ECO_TASK set and calls eco_task.
proc eco_session {script task database spef {stage ""}} {
  exec env ECO_TASK=$task ECO_DATABASE=$database ECO_SPEF=$spef ECO_STAGE=$stage \
    [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
}

# A shift report keeps the enable free, as in the flow, since OpenSTA passes
# no edge through a clock gate whose test enable is held at 1.
proc eco_task {} {
  global platform sdc_shift
  read_db $::env(ECO_DATABASE)
  if {$::env(ECO_TASK) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    return
  }
  source $platform/setRC.tcl
  read_extraction $::env(ECO_SPEF)
  read_sdc $sdc_shift
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock scan_clk 5000 [get_ports scan_en]
  record_violations $::env(ECO_STAGE) shift
}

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

# cells with master and origin, and nets with their pins, as routed
proc routed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $cells
}

proc routed_nets {block} {
  set nets {}
  foreach net [signal_nets $block] {
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Cells that are new, moved or resized to another footprint. A cell that
# only changed its threshold voltage keeps its place and its wires, since
# the three flavors share their layout, and rerouting the scan enable and
# clock nets of every swapped flop floods the router.
proc changed_cells {block routed_cells} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $routed_cells $name] routed_master x y
    set master [[$inst getMaster] getName]
    if {[list $x $y] ne [$inst getOrigin] || [regsub {_(R|L|SL)$} $master ""] ne [regsub {_(R|L|SL)$} $routed_master ""]} {
      lappend changed $inst
    }
  }
  return $changed
}

# nets whose pins changed, or which reach a changed cell, by name
proc changed_nets {block changed routed_nets} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  return $nets
}

# The estimate is renewed with the extraction read back only for the nets
# that are as routed. A changed net keeps its placement estimate, since the
# extraction would give it its old wires: on top-019 the mask driver's net
# read 50.5 fF to ten pins that had gone behind delay cells, and 4.4 fF once
# routed. Reading an extraction drops every estimate, so the changed and new
# nets are estimated again one by one after it. Needs the routed_cells and
# routed_nets of the round.
proc renew_estimate {spef} {
  global routed_cells routed_nets build record_name
  set block [ord::get_db_block]
  set changed [changed_nets $block [changed_cells $block $routed_cells] $routed_nets]
  set stale [dict keys $changed]
  dict for {name pins} $routed_nets {
    if {[$block findNet $name] eq "NULL"} {
      lappend stale $name
    }
  }
  set unchanged $build/${record_name}_unchanged.spef
  set left [write_unchanged_extraction $spef $unchanged $stale]
  estimate_parasitics -placement
  read_extraction $unchanged
  file delete $unchanged
  dict for {name net} $changed {
    set timer_net [sta::find_net $name]
    if {$timer_net eq "NULL"} {
      error "eco: the timer finds no net $name"
    }
    est::estimate_parasitic_net $timer_net
  }
  puts [format "eco: estimate renewed, %d nets changed, %d removed, %d left out of the extraction" \
    [dict size $changed] [expr {[llength $stale] - [dict size $changed]}] $left]
}

# The extraction without the sections of some nets. The file is read and
# indexed once: a section's net is named through the name map, and names are
# compared without their escapes, which the database and the file place
# differently.
proc write_unchanged_extraction {spef output names} {
  global extraction_index
  if {![info exists extraction_index] || [dict get $extraction_index file] ne $spef} {
    set extraction_index [index_extraction $spef]
  }
  set left_out {}
  foreach name $names {
    dict set left_out [string map {\\ {}} $name] 1
  }
  set text [dict get $extraction_index text]
  set sections [dict get $extraction_index sections]
  set channel [open $output w]
  puts -nonewline $channel [string range $text 0 [lindex $sections 1]-1]
  set left 0
  foreach {name start end} $sections {
    if {[dict exists $left_out $name]} {
      incr left
      continue
    }
    puts -nonewline $channel [string range $text $start $end]
  }
  close $channel
  return $left
}

proc index_extraction {spef} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "eco: no net in $spef"
  }
  incr first
  set map {}
  set in_map 0
  foreach line [split [string range $text 0 $first-1] "\n"] {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set map $index [string map {\\ {}} $name]
    } else {
      set in_map 0
    }
  }
  set sections {}
  set start $first
  while {$start >= 0} {
    set next [string first "\n*D_NET " $text $start]
    set end [expr {$next < 0 ? [string length $text] - 1 : $next}]
    set token [lindex [split [string range $text $start+7 [string first "\n" $text $start]-1] " "] 0]
    set name [expr {[dict exists $map $token] ? [dict get $map $token] : [string map {\\ {}} $token]}]
    lappend sections $name $start $end
    set start [expr {$next < 0 ? -1 : $next + 1}]
  }
  return [dict create file $spef text $text sections $sections]
}

# Legalize only what changed, and return the changed cells.
proc legalize_changed {block routed_cells} {
  set changed [changed_cells $block $routed_cells]
  set moving {}
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# changed nets lose their wires and are routed again
proc reroute_changed {block changed routed_nets drc_report} {
  set rerouted [changed_nets $block $changed $routed_nets]
  set largest 0
  dict for {name net} $rerouted {
    set largest [expr {max($largest, [llength [$net getITerms]])}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets to route again, the largest with $largest pins"
  global_route -end_incremental
  route_with_access_retry $block $drc_report
  return [dict size $rerouted]
}

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the round did not touch, when a repair window rips it up late in the
# run: run top-021's first round stopped so at its third iteration, on the
# scan enable pin of an unchanged flop beside a resized leaf buffer. The
# pin's net then loses its wires as well and the route starts again, up to
# three times; any other failure, or a fourth, stops the stage.
proc route_with_access_retry {block drc_report} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt > 3 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name term_name]} {
      error "eco: detailed route failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: detailed route failed on $inst_name/$term_name, which the database does not hold"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: detailed route failed on $inst_name/$term_name, whose net has no wires to take away"
    }
    puts "eco: no access point at $inst_name/$term_name; net [$net getName] loses its wires and routing starts again"
    odb::dbWire_destroy [$net getWire]
  }
}

# A load pin over its slew limit, as the current reading gives it, gets a
# buffer of its own halfway between its net's driver and the pin, which the
# legalization then moves to the nearest free site. The slew repair judges a
# net by its estimated wire, and on run top-022 both rounds left
# u_link3/tod[5] at 338 ps against 320 ps at SS: routed, its net ran 117 um
# along the partitions' upper edge from u_link2's pin with 3.2 kOhm and 24 fF
# of coupling to its neighbours, where the estimate read it within the
# limit. Pins with a clock-path limit (under 100 ps) are the clock slew
# repair's, and a driver pin is the slew repair's.
proc split_slow_loads {listing {buffer BUFx4f_ASAP7_75t_R} {prefix slew_split}} {
  report_check_types -max_slew -violators > $listing
  set names {}
  set channel [open $listing]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      if {$limit >= 100.0} {
        dict set names $name $slew
      }
    }
  }
  close $channel
  set block [ord::get_db_block]
  set split 0
  dict for {name slew} $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} {
      puts "eco: $name over its slew limit, with no single driver cell, left"
      continue
    }
    set load [db_iterm $pin]
    set driver_term [db_iterm $driver]
    lassign [$load getAvgXY] found_load load_x load_y
    lassign [$driver_term getAvgXY] found_driver driver_x driver_y
    if {!$found_load || !$found_driver} {
      error "eco: no location for $name or its driver"
    }
    set label ${prefix}_[incr split]
    insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name $label -net_name $label
    set inst [$block findInst [pin_driver_cell $pin]]
    $inst setLocation [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]
    $inst setPlacementStatus PLACED
    puts [format "eco: %s at %s ps, behind %s" $name $slew [$inst getName]]
  }
  return $split
}

# Endpoints that the hold repair leaves (RSZ-0064) get delay cells of their
# own: one is sized up while setup keeps its margin, and a further one goes
# ahead of it while the largest falls short (on run top-017's second round a
# single largest cell took a state memory's mask pin only from -11.5 to
# -3.0 ps at the fast corner), up to 'chain' cells.
proc mend_hold {prefix setup_margin {chain 4}} {
  global hold_cells hold_margin dont_use
  unset_dont_use [get_lib_cells $hold_cells]
  set mended 0
  # the endpoints first: a timing query inside the loop over the path ends
  # can free them (it crashed a session, and had left a state memory's mask
  # pins out of the list on run top-017's second round)
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} {
      lappend names [get_full_name $pin]
    }
  }
  set short_pins {}
  foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] >= $setup_margin} {
      lappend short_pins $pin
    }
  }
  foreach pin $short_pins {
    set before [get_property $pin slack_min]
    set first [expr {$mended + 1}]
    for {set link 0} {$link < $chain && [get_property $pin slack_min] < $hold_margin} {incr link} {
      insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -buffer_name ${prefix}_[incr mended] -net_name ${prefix}_$mended
      set name [pin_driver_cell $pin]
      set index 0
      set short 0
      while {[get_property $pin slack_min] < $hold_margin && $index + 1 < [llength $hold_cells]} {
        incr index
        replace_cell $name [lindex $hold_cells $index]
        if {[get_property $pin slack_max] < $setup_margin} {
          replace_cell $name [lindex $hold_cells [incr index -1]]
          set short 1
          break
        }
      }
      if {$short || [get_property $pin slack_max] < $setup_margin} break
    }
    puts [format "eco: %s hold %.1f to %.1f ps with %d cells, setup %.1f ps" [get_full_name $pin] $before \
      [get_property $pin slack_min] [expr {$mended - $first + 1}] [get_property $pin slack_max]]
  }
  set_dont_use $dont_use
  puts "eco: $mended delay cells put ahead of endpoints that the hold repair left"
}

# The database's terminal of a timer's pin. The database keeps a bus
# register's brackets escaped and the timer gives them plain, so a lookup by
# the timer's name finds nothing for such a register: release-1.1c's second
# ECO round stopped at u_write_b.second_held_payload[499]$_DFF_P_/CLK, 60.3 ps
# at SS, the first bus register clock pin over the round's clock slew
# threshold. The cell is taken from the timer instead.
proc db_iterm {pin} {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [lindex [split $name /] end]]
  if {$iterm eq "NULL"} {
    error "eco: no database terminal for $name"
  }
  return $iterm
}

# the cell that drives a pin's net (insert_buffer may number the name that
# it is given)
proc pin_driver_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: [get_full_name $pin] has no single driver"
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

# Hold cells of a list of cells and masters, with their share of the
# standard-cell area, counted as the hold account counts them: the hold
# repair's buffers (hold*) and the ECO rounds' delay cells (eco_hold*,
# eco2_hold*, eco_shift*), against every standard cell but spares, taps and
# fill.
proc hold_cells {block cells} {
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach {name master_name} $cells {
    set master [$db findMaster $master_name]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[string match spare_* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(hold|eco2?_hold|eco_shift)} [lindex [split $name /] end]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [format "%d, %.2f %%" $count [expr {100.0 * $hold_area / $cell_area}]]
}

# what a round changed, appended to its record
proc record_changes {block routed_cells rerouted drc_report start {notes {}}} {
  global record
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
  if {![file exists $drc_report]} {
    error "eco: no router report $drc_report"
  }
  set channel [open $drc_report]
  set drc [regexp -all {violation type} [read $channel]]
  close $channel
  set channel [open $record a]
  puts $channel ""
  foreach note $notes {
    puts $channel $note
  }
  puts $channel "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {master count} [lsort -stride 2 $added] {string cat "$master $count"}] {, }])"
  puts $channel "cells resized: $resized, threshold voltage swapped: $swapped, removed: $removed"
  set before [dict map {name cell} $routed_cells {lindex $cell 0}]
  set after {}
  foreach inst [$block getInsts] {
    lappend after [$inst getName] [[$inst getMaster] getName]
  }
  puts $channel "hold cells of the standard-cell area: [hold_cells $block $before] before, [hold_cells $block $after] after"
  puts $channel "nets rerouted: $rerouted, router violations: $drc"
  puts $channel "run time: [expr {[clock seconds] - $start}] s"
  close $channel
  puts [read [set channel [open $record]]][close $channel]
}

# slack of the worst endpoints of each corner and check, or of the endpoints
# given, keyed by corner, check and pin; the pins are kept as objects, since
# a name with a bus index is a pattern to get_pins
proc endpoint_slacks {{count 20} {keys {}}} {
  global corners
  set slacks {}
  if {![llength $keys]} {
    foreach corner $corners {
      foreach delay {max min} {
        foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
          lappend keys [list $corner $delay [$end pin]]
        }
      }
    }
  }
  foreach key [lsort -unique $keys] {
    lassign $key corner delay pin
    set end [lindex [find_timing_paths -path_delay $delay -scenes $corner -to $pin -group_path_count 1] 0]
    if {$end ne ""} {
      dict set slacks $key [sta::time_sta_ui [$end slack]]
    }
  }
  return $slacks
}

# the repairs' estimate against the routed result on the same endpoints,
# which sets the margins of the next round
proc record_agreement {estimated routed} {
  global record
  set worst {}
  dict for {key slack} $estimated {
    lassign $key corner delay
    if {![dict exists $routed $key]} continue
    set difference [expr {$slack - [dict get $routed $key]}]
    set group "[expr {$delay eq "max" ? "setup" : "hold"}] $corner"
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference [get_full_name [lindex $key 2]]]
    }
  }
  set channel [open $record a]
  puts $channel ""
  puts $channel "estimate less routed slack, worst endpoints of the estimate:"
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] difference name
    puts $channel [format "  %-9s %+7.1f ps at %s" $group $difference $name]
  }
  close $channel
}
