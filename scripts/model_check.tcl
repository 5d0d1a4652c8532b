set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? double($::env(TOLERANCE_PS)) : 10.0}]
set work [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks"}]
file mkdir $work
set figures_file $work/model_check_${mode}_$corner.txt
file delete $figures_file

if {$mode ni {func shift}} {
  puts "FAIL model_check $mode $corner: no timing model is written in $mode"
  exit 1
}

# the late model for setup and the latest outputs, the early one for hold
# and the earliest outputs
set models {}
foreach bound {late early} {
  set name [string toupper $bound]_MODEL
  set file [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$file eq "" || ![file readable $file]} {
    puts "FAIL model_check $mode $corner: $bound model $file is missing"
    exit 1
  }
  dict set models $bound $file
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

set check model_check
source scripts/flat_design.tcl

# the scan enable is left free in both modes, as in views.tcl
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

# linear on a table's axis, extended past its ends
proc table_value {index values x} {
  set last [expr {[llength $index] - 1}]
  set segment 0
  while {$segment < $last - 1 && $x > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A model's figures, {kind clock edge port} -> {rise value fall value}, and
# its clock insertion, {clock side} -> {rise value fall value}. A check is
# kept as its table, {index values}, and read once the flat transition at
# its pin is known.
proc read_model {file} {
  global port_clocks
  set figures {}
  set insertion {}
  set variables {}
  set channel [open $file]
  set pin ""
  set related ""
  set type ""
  set table ""
  set template ""
  set index {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
      set table ""
    } elseif {[regexp {^\s*variable_1\s*:\s*(\S+)\s*;} $line -> variable]} {
      dict set variables $template $variable
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\S*)\)\s*\{} $line -> table template]} {
      set index {}
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {values\("([^"]*)"\)} $line -> text]} {
      set values [split [string map {" " ""} $text] ,]
      if {[regexp {^(min|max)_clock_tree_path$} $type -> side] && [regexp {^cell_(rise|fall)$} $table -> rf]
          && [dict exists $port_clocks $pin]} {
        dict set insertion [list [dict get $port_clocks $pin] $side] $rf [lindex $values 0]
        continue
      }
      if {![dict exists $port_clocks $related]} continue
      set clock [dict get $port_clocks $related]
      if {[regexp {^(setup|recovery|hold|removal)_(rising|falling)$} $type -> check edge]
          && [regexp {^(rise|fall)_constraint$} $table -> rf]} {
        if {[llength $values] > 1 && !([dict exists $variables $template]
            && [dict get $variables $template] eq "constrained_pin_transition")} {
          error "$file: the $type table of $pin is not over constrained_pin_transition"
        }
        set kind [expr {$check in {setup recovery} ? "setup" : "hold"}]
        set edge [expr {$edge eq "rising" ? "^" : "v"}]
        dict set figures [list $kind $clock $edge $pin] $rf [list $index $values]
      } elseif {[regexp {^(rising|falling)_edge$} $type -> edge]
                && [regexp {^cell_(rise|fall)$} $table -> rf]} {
        set edge [expr {$edge eq "rising" ? "^" : "v"}]
        set port [get_ports $pin]
        set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
        set value [expr {[llength $values] > 1 ? [table_value $index $values $load] : [lindex $values 0]}]
        dict set figures [list output $clock $edge $pin] $rf $value
      }
    }
  }
  close $channel
  return [list $figures $insertion]
}

# the parent reads the late model for setup and the latest arrivals, and
# the early one for hold and the earliest
set bound_figures {}
foreach bound {late early} {
  if {[catch {read_model [dict get $models $bound]} result]} {
    puts "FAIL model_check $mode $corner: $result"
    exit 1
  }
  lassign $result figures insertion_$bound
  dict set bound_figures $bound $figures
}
set insertion $insertion_late
set figures_model {}
foreach {bound kind model_kind} {late setup setup early hold hold late output output_max early output output_min} {
  set figures [dict get $bound_figures $bound]
  foreach key [lsearch -all -inline -index 0 [dict keys $figures] $kind] {
    dict set figures_model [lreplace $key 0 0 $model_kind] [dict get $figures $key]
  }
}
if {![dict size $figures_model]} {
  puts "FAIL model_check $mode $corner: the models have no setup, hold or clock-to-output arc"
  exit 1
}

# The parent maps the early model's arcs onto the late one's, so both must
# hold the same arcs.
set failures 0
set arcs {}
dict for {bound figures} $bound_figures {
  dict for {key values} $figures {
    foreach rf [dict keys $values] {
      dict set arcs [list {*}$key $rf] $bound 1
    }
  }
}
set unmatched 0
dict for {arc bounds} $arcs {
  if {[dict size $bounds] < 2} {
    puts "FAIL model_check $mode $corner: [join $arc] is in the [dict keys $bounds] model only"
    incr unmatched
  }
}
if {$unmatched} {
  incr failures
}

# The models' checks carry the derates and take the transition at their
# pin, so flat setup and hold are read with the constraints' derates and a
# transition at every data input. It lies between the tables' points, so
# that the check also reads the tables where they interpolate.
set input_transition 30
set_input_transition $input_transition [all_inputs -no_clocks]
set transitions {}
foreach port [all_inputs -no_clocks] {
  foreach side {max min} {
    foreach rf {rise fall} {
      dict set transitions [get_full_name $port] $side $rf [get_property $port slew_${side}_$rf]
    }
  }
}

# flat setup and hold at each input, which arrives at 0 on the default
# arrival clock as in write_timing_model, against the capture edge at the
# clock port: data arrival less capture clock latency, plus the register's
# own setup, and the reverse for hold
set figures_flat {}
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
set ::sta_input_port_default_clock 0

# each check table read at its pin's flat transition, the latest for setup
# and the earliest for hold
dict for {key tables} $figures_model {
  lassign $key kind clock edge port
  if {$kind ni {setup hold}} continue
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  dict for {rf table} $tables {
    lassign $table index values
    if {[llength $values] == 1} {
      dict set figures_model $key $rf [lindex $values 0]
    } elseif {[dict exists $transitions $port $side $rf]} {
      dict set figures_model $key $rf [table_value $index $values [dict get $transitions $port $side $rf]]
    } else {
      puts "FAIL model_check $mode $corner: $port has a $kind table but is not a data input"
      dict unset figures_model $key $rf
    }
  }
}

# Clock-to-output is compared without derates. The parent derates the
# model's clock-to-output delays itself, so the models hold them nominal.
unset_timing_derate

# flat clock-to-output, from the launch edge at the clock port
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

# port by port, model less flat
proc figure {figures key rf} {
  if {[dict exists $figures $key $rf]} {
    return [format %.1f [dict get $figures $key $rf]]
  }
  return "-"
}

# ports by clock and bus, the four links' alike taken together
proc port_class {name} {
  regsub {\[[0-9]+\]$} $name "" name
  regsub {^rx[0-9]_} $name rxN_ name
  return $name
}

set rows {}
set keys [lsort -unique [concat [dict keys $figures_model] [dict keys $figures_flat]]]
set keys [lsort -index 1 [lsort -index 3 -dictionary $keys]]
set keys [concat {*}[lmap kind {setup hold output_max output_min} {lsearch -all -inline -index 0 $keys $kind}]]
puts [format "%-10s %-8s %-4s %-20s %18s %18s %18s" kind clock edge port "model rise/fall" "flat rise/fall" "model - flat"]
foreach key $keys {
  lassign $key kind clock edge port
  set row [list $kind [port_class $clock] [port_class $port]]
  if {![dict exists $rows $row]} {
    dict set rows $row {count 0 over 0 missing 0 worst 0.0 worst_at ""}
  }
  dict with rows $row {
    incr count
  }
  set differences {}
  set mark ""
  foreach rf {rise fall} {
    set in_model [dict exists $figures_model $key $rf]
    set in_flat [dict exists $figures_flat $key $rf]
    if {!$in_model && !$in_flat} {
      lappend differences ""
    } elseif {!$in_model || !$in_flat} {
      puts "FAIL model_check $mode $corner: $kind $clock $edge $port $rf has no figure in the [expr {$in_model ? "flat timing" : "model"}]"
      lappend differences "-"
      set mark "  missing"
    } else {
      set difference [expr {[dict get $figures_model $key $rf] - [dict get $figures_flat $key $rf]}]
      lappend differences [format %+.1f $difference]
      if {abs($difference) > $tolerance && $mark eq ""} {
        set mark "  over"
      }
      dict with rows $row {
        if {abs($difference) > abs($worst) || $worst_at eq ""} {
          set worst $difference
          set worst_at "$port $rf"
        }
      }
    }
  }
  dict with rows $row {
    if {$mark eq "  over"} {
      incr over
    } elseif {$mark ne ""} {
      incr missing
    }
  }
  puts [format "%-10s %-8s %-4s %-20s %9s %8s %9s %8s %9s %8s%s" $kind $clock $edge $port \
    [figure $figures_model $key rise] [figure $figures_model $key fall] \
    [figure $figures_flat $key rise] [figure $figures_flat $key fall] {*}$differences $mark]
}

# per check, clock and port class
puts ""
puts [format "model against flat timing, %s %s, tolerance %.1f ps, data inputs at %g ps" $mode $corner $tolerance $input_transition]
dict for {row figures} $rows {
  lassign $row kind clock class
  dict with figures {
    set line [format "%s %s %-10s %-8s %-12s %4d ports  worst %+7.1f ps (%s)  %d over  %d without a figure" \
      $mode $corner $kind $clock $class $count $worst $worst_at $over $missing]
  }
  if {[dict get $figures over] || [dict get $figures missing]} {
    puts "FAIL $line"
    incr failures
  } else {
    puts "PASS $line"
  }
}

# figures for the documents' tables
set channel [open $figures_file.partial w]
puts $channel [list models [dict get $models late] [dict get $models early]]
puts $channel [list tolerance $tolerance]
dict for {row figures} $rows {
  puts $channel [list class {*}$row {*}$figures]
}
dict for {key values} $insertion {
  puts $channel [list insertion {*}$key {*}$values]
}
puts $channel [list failures $failures]
close $channel
file rename -force $figures_file.partial $figures_file

if {$failures} {
  puts "model_check $mode $corner: $failures failures"
  exit 1
}
puts "model_check $mode $corner: pass"
