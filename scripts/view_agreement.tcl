set mode $::env(MODE)
set corner $::env(CORNER)
set work [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks"}]
set link_views [expr {[info exists ::env(LINK_VIEWS)] ? $::env(LINK_VIEWS) : "build/psw_link"}]
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? double($::env(TOLERANCE_PS)) : 3.0}]
set detail_count 5

# the partition's view of the corner, as the sign-off command reads it
set view_names {SS slow TT typical FF fast}
if {![dict exists $view_names $corner]} {
  puts "FAIL view_agreement $mode $corner: no partition view for the corner"
  exit 1
}
set view $link_views/psw_link.[dict get $view_names $corner].lib
if {![file readable $view]} {
  puts "FAIL view_agreement $mode $corner: $view is missing"
  exit 1
}

# the partition pins of each class
set classes {
  write {cell_valid cell_payload[*] cell_slot[*] cell_seq[*] cell_send_time[*] cell_arrival_time[*]}
  tod {tod[*]}
  status {link_fault link_sync bad_crc_pulse drop_pulse overflow_pulse}
}

proc class_pins {names} {
  global partitions
  set patterns {}
  foreach partition $partitions {
    foreach name $names {
      lappend patterns $partition/$name
    }
  }
  return [get_pins $patterns]
}

# The pin where a path crosses into the top: in the view's reading the
# partition's output pin, flat the launching register inside.
proc path_origin {end} {
  foreach pin [lreverse [[$end path] pins]] {
    set name [get_full_name $pin]
    if {[regexp {^u_link[0-9]/[^/]+$} $name] && ![sta::is_clock $pin]} {
      return $name
    }
  }
  return [get_full_name [get_property $end startpoint]]
}

# worst slack at each endpoint of the top over the paths through pins,
# {endpoint} -> {slack origin}
proc top_endpoints {pins side} {
  set found {}
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$end pin]]
    if {![string match */* $endpoint] || [regexp {^u_link[0-9]/} $endpoint]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack [path_origin $end]]
    }
  }
  return $found
}

# worst slack at each partition input pin, {pin} -> {slack where count}.
# Flat it is the worst over the partition's registers that the pin reaches,
# where names the worst of them and count gives their number. With the view
# the check is at the pin itself, and where names the launching register.
proc input_pins_flat {pins side} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set partition [lindex [split $name /] 0]
    set worst {}
    set reached 0
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [$end pin]]
      if {![string match $partition/* $endpoint]} continue
      incr reached
      set slack [sta::time_sta_ui [$end slack]]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    }
    if {$reached} {
      dict set found $name [list {*}$worst $reached]
    }
  }
  return $found
}

proc input_pins_view {pins side} {
  set found {}
  foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack [get_full_name [get_property $end startpoint]] 1]
    }
  }
  return $found
}

proc class_figures {reading} {
  global classes
  set figures {}
  dict for {class names} $classes {
    set pins [class_pins $names]
    foreach side {max min} {
      if {$class eq "tod"} {
        dict set figures $class $side [input_pins_$reading $pins $side]
      } else {
        dict set figures $class $side [top_endpoints $pins $side]
      }
    }
  }
  return $figures
}

# flat reading
set ::env(LEVEL) psw_top
set check view_agreement
source scripts/flat_design.tcl
suppress_msg 1010
set flat_started [clock seconds]
set flat [class_figures flat]
puts "view_agreement $mode $corner: flat paths found in [expr {[clock seconds] - $flat_started}] s"

# The view's reading in the same session, after the flat one. Its cell and
# the top netlist's partitions are renamed in copies, since the linker would
# otherwise take the flat reading's psw_link module again.
set channel [open $view]
set text [read $channel]
close $channel
if {![regsub {\n\s*cell\s*\(\s*"?psw_link"?\s*\)} $text "\n  cell (psw_link_view)" text]} {
  puts "FAIL view_agreement $mode $corner: $view has no psw_link cell"
  exit 1
}
set view_copy $work/liberty/psw_link_view_${mode}_$corner.lib
set channel [open $view_copy w]
puts -nonewline $channel $text
close $channel

set channel [open $top_out/layout/final.v]
set text [read $channel]
close $channel
set renamed [regsub -all {\n(\s*)psw_link(\s+u_link[0-9]\s)} $text "\n\\1psw_link_view\\2" text]
if {$renamed != [llength $partitions]} {
  puts "FAIL view_agreement $mode $corner: $renamed of [llength $partitions] partitions found in $top_out/layout/final.v"
  exit 1
}
set netlist_copy $work/psw_top_view_${mode}_$corner.v
set channel [open $netlist_copy w]
puts -nonewline $channel $text
close $channel

# the top, its parasitics and its constraints as the sign-off command reads
# them, with the clock inputs of the partitions and the memories held low
# while the port budgets take the mean clock arrival, as flat
set read_log $logs/read_view_${mode}_$corner.log
log_begin $read_log
read_liberty $view_copy
read_verilog $netlist_copy
link_design psw_top
read_spef $top_out/parasitics/$corner.spef
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set clock_inputs {}
foreach pin [get_pins [lmap partition $partitions {string cat $partition /*clk}]] {
  lappend clock_inputs {*}[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
    lappend clock_inputs $pin
  }
}
set_case_analysis 0 $clock_inputs
read_sdc $sdc
unset_case_analysis $clock_inputs
log_end

set channel [open $read_log]
set unmatched 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {not found|black box} $line]} {
    puts "FAIL view $line"
    incr unmatched
  }
}
close $channel
if {$unmatched} {
  exit 1
}
foreach partition $partitions {
  set master [get_property [get_cells $partition] ref_name]
  if {$master ne "psw_link_view"} {
    puts "FAIL view_agreement $mode $corner: $partition is read as $master, not as the view"
    exit 1
  }
}
puts "PASS psw_top read in $mode at $corner with $view, every cell linked and every name in $sdc found"
set view_started [clock seconds]
set with_view [class_figures view]
puts "view_agreement $mode $corner: paths with the view found in [expr {[clock seconds] - $view_started}] s"

# Each class, check and endpoint compared: the slack read with the view
# less the slack read flat, so a positive difference is the view's optimism.
set failures 0
puts "view_agreement $mode $corner: slack with the view less flat slack, tolerance $tolerance ps"
dict for {class names} $classes {
  set unit [expr {$class eq "tod" ? "pins" : "endpoints"}]
  foreach {side check} {max setup min hold} {
    set view_slacks [dict get $with_view $class $side]
    set flat_slacks [dict get $flat $class $side]
    set label [format "%-6s %-5s %s %s" $class $check $mode $corner]
    foreach {reading slacks other} [list view $view_slacks $flat_slacks flat $flat_slacks $view_slacks] {
      set alone {}
      foreach name [dict keys $slacks] {
        if {![dict exists $other $name]} {
          lappend alone $name
        }
      }
      if {[llength $alone]} {
        puts "FAIL $label: [llength $alone] $unit timed only in the $reading reading, such as [lindex [lsort $alone] 0]"
        incr failures
      }
    }
    set rows {}
    dict for {name item} $view_slacks {
      if {![dict exists $flat_slacks $name]} continue
      lassign $item view_slack view_origin
      lassign [dict get $flat_slacks $name] flat_slack flat_origin reached
      set row_difference [expr {$view_slack - $flat_slack}]
      lappend rows [list $name $view_slack $flat_slack $row_difference [expr {abs($row_difference)}] $view_origin $flat_origin $reached]
    }
    if {![llength $rows]} {
      puts "FAIL $label: no $unit compared"
      incr failures
      continue
    }

    set view_worst [lindex [lsort -real -index 1 $rows] 0 1]
    set flat_worst [lindex [lsort -real -index 2 $rows] 0 2]
    set difference [expr {$view_worst - $flat_worst}]
    set ordered [lsort -real -decreasing -index 4 $rows]
    set largest [lindex $ordered 0 3]
    set beyond 0
    foreach row $rows {
      if {[lindex $row 4] > $tolerance} {
        incr beyond
      }
    }
    set figures [format "%s  view %8.1f ps  flat %8.1f ps  difference %+7.1f ps  largest %+7.1f ps  %4d %s  %d beyond %.1f ps" \
      $label $view_worst $flat_worst $difference $largest [llength $rows] $unit $beyond $tolerance]
    if {abs($difference) > $tolerance || $beyond} {
      puts "FAIL $figures"
      incr failures
    } else {
      puts "PASS $figures"
    }

    # the largest differences, then the worst flat slacks
    set shown {}
    foreach row [concat [lrange $ordered 0 $detail_count-1] [lrange [lsort -real -index 2 $rows] 0 2]] {
      lassign $row name view_slack flat_slack row_difference magnitude view_origin flat_origin reached
      if {$name in $shown} continue
      lappend shown $name
      set where [expr {$class eq "tod" ? "flat worst of $reached at $flat_origin" : "flat from $flat_origin"}]
      puts [format "  %s %-44s view %8.1f  flat %8.1f  difference %+7.1f  view from %s  %s" \
        $label $name $view_slack $flat_slack $row_difference $view_origin $where]
    }
  }
}

if {$failures} {
  puts "view_agreement $mode $corner: $failures failures"
  exit 1
}
puts "view_agreement $mode $corner: pass"
