# Input checks of the model as tables over the input transition, with the
# derates of the constraints. write_timing_model gives each check a single
# number for an ideal input edge and leaves the derates out, so a slow net at
# the parent and the capture clock's early or late latency inside were both
# lost (the partition's scan and reset inputs up to 47.9 ps optimistic at the
# top, model check on top-020). Each check is timed here again from the pin
# with no input delay, at each transition of the table: a setup or recovery
# check as arrival less required, a hold or removal check as required less
# arrival, each from its capture edge and without the clock uncertainty, which
# the parent adds.
set check_slews {5 20 40 80 160 320}
suppress_message STA 1010
set model $::env(LIBERTY)

# the model's check arcs, keyed by pin, clock, type and edge
set channel [open $model]
set model_lines [split [read $channel] "\n"]
close $channel
set arcs {}
set pin ""
foreach line $model_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    if {![regexp {^(setup|hold|recovery|removal)_rising$} $type]} {
      error "views: $model has a $type check on $pin"
    }
    set key [list $pin $related $type $edge]
    if {[dict exists $arcs $key]} {
      error "views: $model has two $type $edge checks on $pin against $related"
    }
    dict set arcs $key {}
  }
}
if {![dict size $arcs]} {
  error "views: no input check in $model"
}

# The checks of a group of pins against one clock, the worst over the paths
# of each role, keyed by pin, clock, role and edge. A query costs about
# 40 ms at the top whatever its size, so pins whose fanouts do not meet are
# timed together, and each endpoint's worst path then starts at the one pin
# that reaches it. Timed pin by pin, a session of the top's views took about
# 13 minutes.
proc input_checks {pins clock} {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $pins]
  set period [get_property [get_clocks $clock] period]
  set worst {}
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from [get_ports $pins] -to [get_clocks $clock] \
                   -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
      set role [$end check_role]
      if {$role ni {setup recovery hold removal}} continue
      set late [expr {$role in {setup recovery}}]
      set pin [get_full_name [[[$end path] start_path] pin]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set required [sta::time_sta_ui [$end data_required_time]]
      set waveform [sta::time_sta_ui [[$end target_clk_edge] time]]
      set setup_edge [expr {$waveform > 0 ? $waveform : $waveform + $period}]
      if {$late} {
        set value [expr {$arrival - $required + $setup_edge}]
      } else {
        set value [expr {$required - $setup_edge + $period - $arrival}]
      }
      set key [list $pin $clock $late $edge]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
  }
  return $worst
}

# every check of the model at the present transition and derates
proc model_checks {} {
  global arcs groups
  set worst {}
  dict for {clock clock_groups} $groups {
    foreach pins $clock_groups {
      set worst [dict merge $worst [input_checks $pins $clock]]
    }
  }
  set values {}
  foreach key [dict keys $arcs] {
    lassign $key pin clock type edge
    set late [expr {$type in {setup_rising recovery_rising}}]
    if {![dict exists $worst [list $pin $clock $late $edge]]} {
      error "views: no $type path from $pin to $clock"
    }
    dict set values $key [dict get $worst [list $pin $clock $late $edge]]
  }
  return $values
}

# Each input is timed from its related clock's edge alone, with no delay,
# uncertainty or exception of its own. The model times the resets' recovery
# against the clock, not against their maximum delay.
set channel [open $view_sdc]
set sdc_lines [split [read $channel] "\n"]
close $channel
set derates [lsearch -all -inline -regexp $sdc_lines {^set_timing_derate }]
foreach line [lsearch -all -inline -regexp $sdc_lines {^set_(max_delay|false_path) .*-from \[get_ports }] {
  regexp {\[get_ports (\{[^\}]*\}|[^\]]+)\]} $line -> ports
  set ports [string trim $ports "{}"]
  foreach setting {-setup -hold} {
    unset_path_exceptions $setting -from [get_ports $ports]
  }
}
set pins [lsort -unique [lmap key [dict keys $arcs] {lindex $key 0}]]
set_clock_uncertainty 0 [all_clocks]

# pins of each clock in groups without a common fanout
set fanout {}
foreach pin $pins {
  dict set fanout $pin [lmap fanout_pin [get_fanout -from [get_ports $pin] -flat] {get_full_name $fanout_pin}]
}
set clock_pins {}
foreach key [dict keys $arcs] {
  dict set clock_pins [lindex $key 1] [lindex $key 0] 1
}
set groups {}
dict for {clock members} $clock_pins {
  set clock_groups {}
  set taken {}
  foreach pin [dict keys $members] {
    set group 0
    while {$group < [llength $clock_groups]} {
      set shared 0
      foreach fanout_pin [dict get $fanout $pin] {
        if {[dict exists $taken $group $fanout_pin]} {
          set shared 1
          break
        }
      }
      if {!$shared} break
      incr group
    }
    if {$group == [llength $clock_groups]} {
      lappend clock_groups {}
    }
    lset clock_groups $group [concat [lindex $clock_groups $group] [list $pin]]
    foreach fanout_pin [dict get $fanout $pin] {
      dict set taken $group $fanout_pin 1
    }
  }
  dict set groups $clock $clock_groups
}

# the tool's own figures without derates first, to prove the method
unset_timing_derate
set_input_transition 0 [get_ports $pins]
set nominal [model_checks]
foreach line $derates {
  eval $line
}
foreach slew $check_slews {
  set_input_transition $slew [get_ports $pins]
  dict for {key value} [model_checks] {
    dict lappend arcs $key $value
  }
}

# the model with each check as a table
set template "  lu_table_template(input_transition) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $check_slews {, }]\");\n  \}"
set output {}
set worst_offset 0.0
set pin ""
foreach line $model_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    set key [list $pin $related $type $edge]
    lappend output "$indent${edge}_constraint(input_transition) \{"
    lappend output "$indent  index_1(\"[join $check_slews {, }]\");"
    lappend output "$indent  values(\"[join [lmap value [dict get $arcs $key] {format %.5f $value}] {, }]\");"
    set skip_values 1
    continue
  } elseif {[info exists skip_values] && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
    unset skip_values
    set offset [expr {abs([dict get $nominal $key] - $value)}]
    if {$offset > 0.5} {
      error [format "views: %s %s %s %s reads %.2f ps here and %.2f ps in the model" {*}$key [dict get $nominal $key] $value]
    }
    set worst_offset [expr {max($worst_offset, $offset)}]
    continue
  }
  lappend output $line
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    set opened 1
  }
  if {[info exists opened] && [regexp {^\s*\}\s*$} $line]} {
    unset opened
    lappend output $template
  }
}
set channel [open $model w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts [format "views: %d input checks as tables over %s ps, the method within %.2f ps of the model" \
  [dict size $arcs] [join $check_slews {, }] $worst_offset]
