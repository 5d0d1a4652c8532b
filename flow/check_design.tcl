source flow/setup.tcl

read_db $::env(DATABASE)
set mode $::env(MODE)
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
}
source $platform/setRC.tcl

# OpenSTA passes no edge through an ICG whose SE is held at 1, which would
# leave the gated registers untimed in shift, so the enable is left free here
# as in the flow; sign-off times those registers with it held
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock scan_clk 5000 [get_ports scan_en]
}
estimate_parasitics -placement
set failures 0

# constraints: every endpoint timed, every input and output budgeted
set report $build/reports/check_setup_$mode.txt
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts "FAIL check_setup in $mode:\n$text"
  incr failures
}

# every register clocked, but the spare flip-flops, whose clocks are tied
set report $build/reports/check_clocks_$mode.txt
check_setup -verbose -no_clock > $report
set channel [open $report]
set unclocked {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match spare_*_flop/CLK $pin]} {
    lappend unclocked $pin
  }
}
close $channel
foreach pin $unclocked {
  puts "FAIL unclocked register pin $pin in $mode"
}
incr failures [llength $unclocked]
set unconstrained [find_timing_paths -unconstrained -path_delay max -group_path_count 1000 -endpoint_path_count 1]
set open_ends 0
foreach end $unconstrained {
  if {[$end is_unconstrained]} {
    puts "FAIL unconstrained endpoint [get_full_name [$end pin]]"
    incr open_ends
  }
}
incr failures $open_ends

# supplies: every supply pin on its net, and each grid connected
set block [ord::get_db_block]
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
    incr failures
  }
}

# macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "FAIL macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
}

puts "check_design $mode: $failures failures, [llength $macros] macros"
if {$failures} {
  exit 1
}
