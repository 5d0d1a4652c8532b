source scripts/flat_design.tcl
set failures 0

# clock-path limits as the timer holds them, from every file the SDC sources
set written $logs/constraints_${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set limits {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_max_transition\s.*-clock_path\s+(?:-(?:rise|fall)\s+)*([0-9.]+)\s+\[get_clocks \{?([^\]\}]*)\}?\]} $line -> value names]} {
    foreach clock [get_clocks $names] {
      set name [get_name $clock]
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
}
close $channel
if {![dict size $limits]} {
  puts "no clock-path slew limit in the SDC"
  exit 0
}

# slew at every pin of each limited clock's network
dict for {clock limit} $limits {
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach source [get_property [get_clocks $clock] sources] {
    foreach pin [clock_network $source] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr count
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set figures [format "clock slew %s %s %s: worst %.1f ps at %s, limit %.1f ps, %d of %d pins over" \
    $mode $corner $clock $worst $worst_pin $limit $over $count]
  if {$over} {
    puts "FAIL $figures"
    incr failures
  } else {
    puts "PASS $figures"
  }
}

if {$failures} {
  exit 1
}
