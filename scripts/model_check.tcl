set mode $::env(MODE)
set corner $::env(CORNER)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : ""}]
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? double($::env(TOLERANCE_PS)) : 10.0}]
set work [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks"}]
file mkdir $work

if {$mode ne "func"} {
  puts "FAIL model_check $corner: the timing model is written in func, not $mode"
  exit 1
}
if {$model eq "" || ![file readable $model]} {
  puts "FAIL model_check $corner: model $model is missing"
  exit 1
}

# the constraints as write_timing_model takes them: views.tcl leaves out the
# input drivers, and the tool sets the port delays aside. The output load
# stays, since the model's clock-to-output tables are read at that load
set channel [open constraints/psw_top.$mode.sdc]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
    lappend kept $line
  }
}
set ::env(SDC) $work/model_check_${mode}_$corner.sdc
set ::env(LEVEL) psw_top
set channel [open $::env(SDC) w]
puts $channel [join $kept "\n"]
close $channel

source scripts/flat_design.tcl

# write_timing_model sets the derates aside too, and its checks count no
# clock uncertainty; the scan enable is left free, as in views.tcl
unset_timing_derate
unset_case_analysis [get_ports scan_en]

# clocks by source port, and their edge times
set port_clocks {}
set edge_times {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
  lassign [$clock waveform] rise fall
  dict set edge_times [get_name $clock] ^ [sta::time_sta_ui $rise]
  dict set edge_times [get_name $clock] v [sta::time_sta_ui $fall]
}

# linear on the load axis, extended past its ends
proc table_value {index values load} {
  set last [expr {[llength $index] - 1}]
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# model figures: {kind clock edge port} -> {rise value fall value}
set figures_model {}
set channel [open $model]
set pin ""
set related ""
set type ""
set table ""
set index {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
    set index {}
  } elseif {[regexp {index_1\("([^"]*)"\)} $line -> text]} {
    set index [split [string map {" " ""} $text] ,]
  } elseif {[regexp {values\("([^"]*)"\)} $line -> text]} {
    set values [split [string map {" " ""} $text] ,]
    if {![dict exists $port_clocks $related]} continue
    set clock [dict get $port_clocks $related]
    if {[regexp {^(setup|recovery|hold|removal)_(rising|falling)$} $type -> check edge]
        && [regexp {^(rise|fall)_constraint$} $table -> rf]} {
      set kind [expr {$check in {setup recovery} ? "setup" : "hold"}]
      set edge [expr {$edge eq "rising" ? "^" : "v"}]
      dict set figures_model [list $kind $clock $edge $pin] $rf [lindex $values 0]
    } elseif {[regexp {^(rising|falling)_edge$} $type -> edge]
              && [regexp {^cell_(rise|fall)$} $table -> rf]} {
      set edge [expr {$edge eq "rising" ? "^" : "v"}]
      set port [get_ports $pin]
      set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
      set value [expr {[llength $values] > 1 ? [table_value $index $values $load] : [lindex $values 0]}]
      # one table serves both bounds, as the parent reads it
      foreach kind {output_max output_min} {
        dict set figures_model [list $kind $clock $edge $pin] $rf $value
      }
    }
  }
}
close $channel
if {![dict size $figures_model]} {
  puts "FAIL model_check $corner: $model has no setup, hold or clock-to-output arc"
  exit 1
}

# flat clock-to-output, from the launch edge at the clock port
set figures_flat {}
sta::worst_slack_cmd max
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge]} continue
        if {![dict exists $edge_times $clock]} continue
        set delay [expr {[sta::time_sta_ui [$path arrival]] - [dict get $edge_times $clock $edge]}]
        set key [list output_$side $clock $edge $name]
        if {![dict exists $figures_flat $key $rf]
            || ($side eq "max" && $delay > [dict get $figures_flat $key $rf])
            || ($side eq "min" && $delay < [dict get $figures_flat $key $rf])} {
          dict set figures_flat $key $rf $delay
        }
      }
      $paths finish
    }
  }
}

# flat setup and hold at each input, which arrives at 0 on the default
# arrival clock as in write_timing_model, against the capture edge at the
# clock port: data arrival less capture clock latency, plus the register's
# own setup, and the reverse for hold
set ::sta_input_port_default_clock 1
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $port_clocks $name]} continue
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} continue
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$arrival - $latency + $margin}]
      } else {
        set kind hold
        set value [expr {$latency - $arrival + $margin}]
      }
      set key [list $kind [get_name [$edge clock]] [$edge transition] $name]
      if {![dict exists $figures_flat $key $rf] || $value > [dict get $figures_flat $key $rf]} {
        dict set figures_flat $key $rf $value
      }
    }
  }
}

# port by port, model less flat
proc figure {figures key rf} {
  if {[dict exists $figures $key $rf]} {
    return [format %.1f [dict get $figures $key $rf]]
  }
  return "-"
}

set failures 0
set rows {}
set keys [lsort -unique [concat [dict keys $figures_model] [dict keys $figures_flat]]]
set keys [lsort -index 1 [lsort -index 3 -dictionary $keys]]
set keys [concat {*}[lmap kind {setup hold output_max output_min} {lsearch -all -inline -index 0 $keys $kind}]]
puts [format "%-10s %-8s %-4s %-20s %18s %18s %18s" kind clock edge port "model rise/fall" "flat rise/fall" "model - flat"]
foreach key $keys {
  lassign $key kind clock edge port
  set row [list $kind $clock]
  if {$row ni $rows} {
    lappend rows $row
    dict set row_count $row 0
    dict set row_over $row 0
    dict set row_missing $row 0
    dict set row_worst $row 0.0
    dict set row_worst_at $row ""
  }
  dict incr row_count $row
  set differences {}
  set mark ""
  foreach rf {rise fall} {
    set in_model [dict exists $figures_model $key $rf]
    set in_flat [dict exists $figures_flat $key $rf]
    if {!$in_model && !$in_flat} {
      lappend differences ""
    } elseif {!$in_model || !$in_flat} {
      puts "FAIL model_check $corner: $kind $clock $edge $port $rf has no figure in the [expr {$in_model ? "flat timing" : "model"}]"
      lappend differences "-"
      set mark "  missing"
    } else {
      set difference [expr {[dict get $figures_model $key $rf] - [dict get $figures_flat $key $rf]}]
      lappend differences [format %+.1f $difference]
      if {abs($difference) > $tolerance && $mark eq ""} {
        set mark "  over"
      }
      if {abs($difference) > abs([dict get $row_worst $row]) || [dict get $row_worst_at $row] eq ""} {
        dict set row_worst $row $difference
        dict set row_worst_at $row "$port $rf"
      }
    }
  }
  if {$mark eq "  over"} {
    dict incr row_over $row
  } elseif {$mark ne ""} {
    dict incr row_missing $row
  }
  puts [format "%-10s %-8s %-4s %-20s %9s %8s %9s %8s %9s %8s%s" $kind $clock $edge $port \
    [figure $figures_model $key rise] [figure $figures_model $key fall] \
    [figure $figures_flat $key rise] [figure $figures_flat $key fall] {*}$differences $mark]
}

# per clock and kind
puts ""
puts [format "model against flat timing, %s %s, tolerance %.1f ps" $mode $corner $tolerance]
foreach row $rows {
  lassign $row kind clock
  set figures [format "%s %s %-8s %-10s %4d ports  worst %+7.1f ps (%s)  %d over  %d without a figure" \
    $mode $corner $clock $kind [dict get $row_count $row] [dict get $row_worst $row] [dict get $row_worst_at $row] \
    [dict get $row_over $row] [dict get $row_missing $row]]
  if {[dict get $row_over $row] || [dict get $row_missing $row]} {
    puts "FAIL $figures"
    incr failures
  } else {
    puts "PASS $figures"
  }
}

if {$failures} {
  puts "model_check $corner: $failures failures"
  exit 1
}
puts "model_check $corner: pass"
