proc cell_vt {master} {
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$suffix $master]} {
      return $vt
    }
  }
  return other
}

proc cell_kind {master} {
  foreach {pattern kind} {SDF* scan_flop DFF* flop ICG* clock_gate TAPCELL* tap TIE* tie BUF* buffer HB* buffer INV* inverter} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return logic
}

# timing per clock, area and cells of one stage
proc report_stage {stage} {
  global build
  set file $build/reports/$stage.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $file w]

  # setup per clock
  puts $channel "setup at the slow corner, functional mode"
  puts $channel [format "%-10s %10s %10s %12s %9s" clock worst_ps wns_ps tns_ps failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts $channel [format "%-10s %10.1f %10.1f %12.1f %9d" $clock $worst [expr {min($worst, 0.0)}] $tns $failing]
  }

  # hold per clock, at the fastest corner loaded
  puts $channel "\nhold, functional mode"
  puts $channel [format "%-10s %10s %9s" clock worst_ps failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set failing 0
    foreach end [find_timing_paths -path_group $clock -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      incr failing [expr {$slack < 0}]
    }
    puts $channel [format "%-10s %10.1f %9d" $clock $worst $failing]
  }

  # worst paths per clock
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $channel "\nworst paths to $clock"
    puts $channel [format "%8s %6s  %-60s %s" slack_ps levels startpoint endpoint]
    foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 20 -endpoint_path_count 1] {
      set instances {}
      foreach pin [[$end path] pins] {
        dict set instances [get_full_name [$pin instance]] 1
      }
      set path [$end path]
      puts $channel [format "%8.1f %6d  %-60s %s" [sta::time_sta_ui [$end slack]] [expr {[dict size $instances] - 1}] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  close $channel

  # cells by kind and threshold voltage
  set area 0.0
  set counts {}
  set vts {}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind [cell_kind $name]
    dict incr counts $kind
    if {$kind ne "tap"} {
      dict incr vts [cell_vt $name]
      incr total
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set channel [open $file a]
  puts $channel "\narea"
  puts $channel [format "core %.1f um2, cells and taps %.1f um2, utilization %.1f%%" $core_area $area [expr {100 * $area / $core_area}]]
  puts $channel "\ncells by kind"
  dict for {kind count} [lsort -stride 2 $counts] {
    puts $channel [format "%-12s %7d" $kind $count]
  }
  puts $channel "\ncells by threshold voltage, taps aside"
  dict for {vt count} [lsort -stride 2 $vts] {
    puts $channel [format "%-12s %7d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $channel

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  puts [read [set channel [open $file]]][close $channel]
}
