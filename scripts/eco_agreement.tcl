set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/psw_top.func.sdc"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 3.0}]
set corners {SS FF}
set script [info script]
file mkdir $out/logs

# every timed endpoint of a corner with its worst slack, check and start, in ps
proc write_slacks {file corner_args} {
  set channel [open $file.partial w]
  foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side {*}$corner_args -group_path_count 10000000 -endpoint_path_count 1] {
      set name [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
      }
    }
    dict for {name item} $worst {
      puts $channel [list $side $name {*}$item]
    }
  }
  close $channel
  file rename -force $file.partial $file
}

# The ECO's reading is that of its last stage: the flow's setup with both
# corners in one session, the constraints read with the database, the
# placement estimate under the extraction, and the constraints read again
# over the extraction, since the port budgets count from a reference
# register that they choose when they are read (flow/eco_vt.tcl). Without
# that last read, top-023's ECO reading put the input port out_ready's
# paths 16.3 ps below the command's setup slack at SS.
if {[info exists ::env(READING)] && $::env(READING) eq "eco"} {
  source flow/setup.tcl
  source flow/$block_name/closure.tcl
  source flow/eco_common.tcl
  set ::clock_tree_built 1
  load_stage $::env(DATABASE)
  estimate_parasitics -placement
  read_extraction $::env(SPEF)
  read_sdc $sdc_func
  foreach corner $corners {
    write_slacks $out/eco_$corner.tsv [list -scenes $corner]
  }
  exit
}

# The sign-off command's reading, a session for each corner: the kit's cell
# views of the corner, the memories' one view and the partition's view of
# the corner, the parasitics read before and after the constraints, clocks
# propagated, and on-chip variation with the recovery, removal and gating
# checks.
if {[info exists ::env(READING)]} {
  set corner $::env(CORNER)
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_liberty $::env(LINK_VIEWS)/psw_link.[dict get {SS slow TT typical FF fast} $corner].lib
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::env(SPEF)
  write_slacks $out/signoff_$corner.tsv {}
  exit
}

# inputs
set signoff_out $::env(SIGNOFF_OUT)
set failures 0
set inputs [list $sdc $::env(ECO_DATABASE) $::env(ECO_SPEF) $signoff_out/layout/final.odb]
foreach corner $corners {
  lappend inputs $signoff_out/parasitics/$corner.spef
}
foreach view {lef slow.lib typical.lib fast.lib} {
  lappend inputs $::env(LINK_VIEWS)/psw_link.$view
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL $file is missing"
    incr failures
  }
}
if {$failures} {
  exit 1
}

# The sessions, one after the other. A session that stops, or that finds a
# name of the parasitics or the constraints nowhere, fails the comparison.
proc run_session {label log args} {
  global script failures
  puts "eco_agreement: $label, $log"
  set status [catch {
    exec env {*}$args [info nameofexecutable] -exit -no_init -threads 4 $script > $log 2>@1
  } message]
  if {$status} {
    puts "FAIL $label stopped: [lindex [split $message \n] 0], see $log"
    incr failures
    return
  }
  # the kit's views of a cell differ in a few timing groups between the
  # corners (STA-1111), which the flow's two-corner session reads as well
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {not found|black box} $line] && ![string match {*STA-1111*} $line]} {
      puts "FAIL $label: $line"
      incr failures
    }
  }
  close $channel
}

foreach corner $corners {
  file delete $out/eco_$corner.tsv $out/signoff_$corner.tsv
}
run_session "ECO reading" $out/logs/eco.log READING=eco DATABASE=$::env(ECO_DATABASE) SPEF=$::env(ECO_SPEF) \
  BLOCK=psw_top BUILD=$out CORNERS=$corners LINK_LEF=$::env(LINK_VIEWS)/psw_link.lef \
  LINK_LIB=$::env(LINK_VIEWS)/psw_link.slow.lib THREADS=4
foreach corner $corners {
  run_session "sign-off reading at $corner" $out/logs/signoff_$corner.log READING=signoff CORNER=$corner \
    DATABASE=$signoff_out/layout/final.odb SPEF=$signoff_out/parasitics/$corner.spef
}

set tables {}
foreach reading {eco signoff} {
  foreach corner $corners {
    set table $out/${reading}_$corner.tsv
    if {![file exists $table]} {
      puts "FAIL no $reading slacks at $corner"
      incr failures
      continue
    }
    set slacks {}
    set channel [open $table]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line side name slack role start
      dict set slacks $side $name [list $slack $role $start]
    }
    close $channel
    dict set tables $reading $corner $slacks
  }
}
if {$failures} {
  exit 1
}

# The worst endpoints of either reading, each with its slack in both. The
# difference is the ECO's reading less the sign-off command's.
proc worst_names {slacks count} {
  set items {}
  dict for {name item} $slacks {
    lappend items [list $name [lindex $item 0]]
  }
  return [lmap item [lrange [lsort -real -index 1 $items] 0 $count-1] {lindex $item 0}]
}

set report [open $out/eco_agreement.txt w]
set header [format "%-6s %-6s %-52s %-7s %9s %10s %8s  %s" check corner endpoint role eco_ps signoff_ps diff_ps start]
puts $header
puts $report $header
foreach {side check} {max setup min hold} {
  foreach corner $corners {
    set eco [dict get $tables eco $corner $side]
    set signoff [dict get $tables signoff $corner $side]
    set names [lsort -unique [concat [worst_names $eco $count] [worst_names $signoff $count]]]
    set rows {}
    foreach name $names {
      if {![dict exists $eco $name] || ![dict exists $signoff $name]} {
        set missing [expr {[dict exists $eco $name] ? "sign-off" : "ECO"}]
        puts "FAIL $check $corner $name has no slack in the $missing reading"
        incr failures
        continue
      }
      lassign [dict get $eco $name] eco_slack role
      lassign [dict get $signoff $name] signoff_slack - start
      lappend rows [list $name $role $eco_slack $signoff_slack [expr {$eco_slack - $signoff_slack}] $start]
    }
    set largest 0.0
    set apart 0
    foreach row [lsort -real -index 3 $rows] {
      lassign $row name role eco_slack signoff_slack difference start
      set line [format "%-6s %-6s %-52s %-7s %9.1f %10.1f %+8.1f  %s" $check $corner $name $role $eco_slack $signoff_slack $difference $start]
      puts $line
      puts $report $line
      if {abs($difference) > abs($largest)} {
        set largest $difference
      }
      if {abs($difference) > $tolerance} {
        incr apart
      }
    }
    set figures [format "%s %s: %d endpoints, the worst %d of each reading, largest difference %+.1f ps, %d beyond %.1f ps" \
      $check $corner [llength $rows] $count $largest $apart $tolerance]
    if {$apart} {
      puts "FAIL $figures"
      incr failures
    } else {
      puts "PASS $figures"
    }
  }
}
close $report

if {$failures} {
  puts "eco_agreement: $failures failures, table in $out/eco_agreement.txt"
  exit 1
}
puts "eco_agreement: pass, table in $out/eco_agreement.txt"
