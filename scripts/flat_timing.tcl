set check flat_timing
source scripts/flat_design.tcl
set failures 0

# every endpoint under a constraint; the first flop of each chain counts as
# unconstrained in the functional mode, although set_max_delay bounds it
# from its scan_in port, so only endpoints without any timed path fail
set setup_log $logs/setup_${level}_${mode}_$corner.log
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
log_end
# A spare flip-flop's clock is tied off until a metal-only change connects
# it (the specification's floorplan section, spare cells), so its clock pin
# is set aside by name; any other unclocked register pin fails.
set channel [open $setup_log]
set bounded 0
set section ""
set spares 0
foreach line [split [read $channel] "\n"] {
  if {[string match Warning* $line]} {
    set section $line
  }
  if {[string match "*unclocked register/latch pins*" $section] && [regexp {^  (\S+)$} $line -> name]} {
    if {[string match *spare_*_flop/CLK $name]} {
      incr spares
    } else {
      puts "FAIL $mode $corner: $name is unclocked"
      incr failures
    }
  } elseif {[string match "*unclocked register/latch pins*" $line]} {
    continue
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set endpoint [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    if {[llength [find_timing_paths -to $endpoint -path_delay max]]} {
      incr bounded
    } else {
      puts "FAIL $mode $corner: $name is unconstrained"
      incr failures
    }
  } elseif {[string match Warning* $line] && ![string match "*unconstrained endpoints*" $line]} {
    puts "FAIL $mode $corner: $line"
    incr failures
  }
}
close $channel
puts "$mode $corner: $bounded endpoints timed only by set_max_delay"
puts "INFO $mode $corner: $spares spare flip-flops, whose clocks are tied, aside"

# worst and total negative slack per path group
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set figures [format "%s %s %s %-12s WNS %8.1f ps  TNS %10.1f ps  worst %8.1f ps  %d failing" \
      $check $mode $corner $group [expr {min($worst, 0.0)}] $total $worst $failing]
    if {$failing} {
      puts "FAIL $figures"
      incr failures
    } else {
      puts "PASS $figures"
    }
  }
}

if {$failures} {
  report_checks -path_delay min_max -group_path_count 3 -digits 1 > $logs/paths_${level}_${mode}_$corner.rpt
  puts "flat_timing $mode $corner: $failures failures, paths in $logs/paths_${level}_${mode}_$corner.rpt"
  exit 1
}
puts "flat_timing $mode $corner: pass"
