set level $::env(LEVEL)
set database $::env(DATABASE)
set report $::env(REPORT)
set limit $::env(HOLD_LIMIT_PCT)
set failures 0

foreach file [list $database $report] {
  if {![file readable $file]} {
    puts "FAIL $level: $file is missing"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells added for hold, against the standard cells of this level alone;
# repair_timing names its hold buffers hold<N>, and the flow's own delay
# cells carry the same prefix. Macros, partitions, taps and fill stay out
# of the standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
set figures [format "%s hold cells: %d, %.2f um2 of %.2f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
  $level $hold_count $hold_area $cell_area $share $limit]
if {$share > $limit} {
  puts "FAIL $figures"
  incr failures
} else {
  puts "PASS $figures"
}
foreach {name count} [lsort -stride 2 $hold_masters] {
  puts [format "  %-24s %6d" $name $count]
}

# worst hold slack per mode and corner from the sign-off report
set channel [open $report]
set text [read $channel]
close $channel
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set key hold_slack_${mode}_${corner}_ns
    set pattern [format {"%s"\s*:\s*(?:\{\s*"value"\s*:\s*)?(-?[0-9.eE+-]+)} $key]
    if {![regexp $pattern $text -> slack]} {
      puts "FAIL $level: $report has no $key"
      incr failures
      continue
    }
    puts [format "%s worst hold slack %s %s: %.1f ps" $level $mode $corner [expr {1000 * $slack}]]
  }
}

if {$failures} {
  exit 1
}
