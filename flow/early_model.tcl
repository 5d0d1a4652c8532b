# write_timing_model gives each output a single clock-to-output table, from
# the latest arrival, so a parent reading it for hold times the output too
# late. The early model is the late one with each of those tables moved by
# the earliest arrival less the latest. Both arrivals are taken as the tool
# takes its own, without derates; port delays reach no output, since the
# model has no input-to-output arc.
set late_model $::env(LIBERTY)
set early_model $::env(EARLY_LIBERTY)
unset_timing_derate

# clocks by source port
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}

# latest and earliest arrival at each output, by clock edge and transition
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set arrivals {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge]} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        set key [list $name $clock $edge $rf $side]
        if {![dict exists $arrivals $key]
            || ($side eq "max" && $arrival > [dict get $arrivals $key])
            || ($side eq "min" && $arrival < [dict get $arrivals $key])} {
          dict set arrivals $key $arrival
        }
      }
      $paths finish
    }
  }
}

# the late model with its clock-to-output tables moved
set channel [open $late_model]
set lines [split [read $channel] "\n"]
close $channel
if {[lsearch -regexp $lines {timing_type\s*:\s*(combinational|three_state)}] >= 0} {
  error "views: $late_model has input-to-output arcs, which the early model does not move"
}
set pin ""
set related ""
set type ""
set table ""
set moved {}
set early_lines {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
  } elseif {$type in {rising_edge falling_edge} && [regexp {^cell_(rise|fall)$} $table -> rf]
            && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head text tail]} {
    set edge [expr {$type eq "rising_edge" ? "^" : "v"}]
    set clock [expr {[dict exists $port_clocks $related] ? [dict get $port_clocks $related] : ""}]
    set late [list $pin $clock $edge $rf max]
    set early [list $pin $clock $edge $rf min]
    if {![dict exists $arrivals $late] || ![dict exists $arrivals $early]} {
      error "views: no arrival at $pin $rf from $related $type for the early model"
    }
    set shift [expr {[dict get $arrivals $early] - [dict get $arrivals $late]}]
    set values [lmap value [split $text ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    set line "$head[join $values ,]$tail"
    lappend moved $shift
  }
  lappend early_lines $line
}
if {![llength $moved]} {
  error "views: $late_model has no clock-to-output table"
}

# its own library name, so that a parent can read both
if {![regsub {^library\s*\(\s*(\S+?)\s*\)} [lindex $early_lines 0] {library (\1_early)} first]} {
  error "views: $late_model does not open with its library name"
}
lset early_lines 0 $first
set channel [open $early_model w]
puts -nonewline $channel [join $early_lines "\n"]
close $channel
set moved [lsort -real $moved]
puts [format "views: %d clock-to-output tables of %s moved by %.1f to %.1f ps" \
  [llength $moved] $early_model [lindex $moved 0] [lindex $moved end]]
