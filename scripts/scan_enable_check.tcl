set level $::env(LEVEL)
set database $::env(DATABASE)
set enable_port scan_en
set failures 0

if {![file readable $database]} {
  puts "FAIL $level: $database is missing"
  exit 1
}

# cell functions from the typical Liberty of each threshold flavour
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_db $database
set block [ord::get_db_block]

proc liberty_cell {master} {
  return [lindex [get_lib_cells -quiet */[$master getName]] 0]
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# the input of a cell whose one output repeats its one input, else nothing
proc buffer_input {master} {
  set cell [liberty_cell $master]
  set inputs [signal_pins $master INPUT]
  set outputs [signal_pins $master OUTPUT]
  if {$cell eq "" || [llength $inputs] != 1 || [llength $outputs] != 1} {
    return ""
  }
  set function [sta::LibertyPort_function [sta::LibertyCell_find_liberty_port $cell [lindex $outputs 0]]]
  if {[string map {( "" ) "" " " ""} $function] ne [lindex $inputs 0]} {
    return ""
  }
  return [lindex $inputs 0]
}

# the constant that a tie cell drives, else nothing
proc tie_value {master} {
  set cell [liberty_cell $master]
  set outputs [signal_pins $master OUTPUT]
  if {$cell eq "" || [llength [signal_pins $master INPUT]] != 0 || [llength $outputs] != 1} {
    return ""
  }
  set function [sta::LibertyPort_function [sta::LibertyCell_find_liberty_port $cell [lindex $outputs 0]]]
  return [expr {$function in {0 1} ? $function : ""}]
}

# back from a pin through buffers, to a port, a constant or the cell where
# the walk stops
proc trace_source {iterm} {
  set buffers {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return [list "an unconnected net" $buffers]
    }
    set sources {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources $bterm
      }
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend sources $other
      }
    }
    if {[llength $sources] != 1} {
      return [list "[llength $sources] drivers on net [$net getName]" $buffers]
    }
    set source [lindex $sources 0]
    if {[string match *dbBTerm* $source]} {
      return [list "port [$source getName]" $buffers]
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    set value [tie_value $master]
    if {$value ne ""} {
      return [list "constant $value" $buffers]
    }
    set input [buffer_input $master]
    if {$input eq ""} {
      return [list "[$master getName] ([$inst getName]), which is not a buffer" $buffers]
    }
    lappend buffers [$master getName]
    set net [[$inst findITerm $input] getNet]
  }
  return [list "a chain of over 1000 buffers" $buffers]
}

# a Liberty expression's value for given pins
proc liberty_value {expression values} {
  set tcl ""
  set operand_ended 0
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*&+|]|\S} $expression] {
    set starts_operand [regexp {^([A-Za-z_]|\(|!)} $token]
    if {$operand_ended && $starts_operand} {
      append tcl " && "
    }
    if {[regexp {^[A-Za-z_]} $token]} {
      if {![dict exists $values $token]} {
        error "pin $token"
      }
      append tcl [dict get $values $token]
    } elseif {$token in {* &}} {
      append tcl " && "
    } elseif {$token in {+ |}} {
      append tcl " || "
    } elseif {$token in {( ) !}} {
      append tcl $token
    } else {
      error "operator $token"
    }
    set operand_ended [regexp {^([A-Za-z_]|\))} $token]
  }
  return [expr $tcl]
}

# OpenSTA keeps no next state, so the scan cell's ff group is read from the
# kit's Liberty and evaluated for every value of D, SE and SI
proc scan_mux_proof {master} {
  global platform
  set name [$master getName]
  set flavour [dict get {R RVT L LVT SL SLVT} [lindex [split $name _] end]]
  set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_*.lib]] 0]
  if {[info exists ::env(SCAN_CELL_LIBERTY)]} {
    set file $::env(SCAN_CELL_LIBERTY)
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text start]} {
    return "no cell $name in [file tail $file]"
  }
  set text [string range $text [lindex $start 1] end]
  set next_cell [regexp -inline -indices {\mcell\s*\(} $text]
  if {$next_cell ne ""} {
    set text [string range $text 0 [lindex $next_cell 0 0]]
  }
  if {![regexp {next_state\s*:\s*"([^"]*)"} $text -> next_state]} {
    return "no next_state for $name in [file tail $file]"
  }
  if {[catch {
    set uses_d_when_low 0
    foreach si {0 1} {
      if {[liberty_value $next_state [list D 0 SE 0 SI $si]] != [liberty_value $next_state [list D 1 SE 0 SI $si]]} {
        set uses_d_when_low 1
      }
    }
    set ignores_d_when_high 1
    set uses_si_when_high 1
    foreach value {0 1} {
      if {[liberty_value $next_state [list D 0 SE 1 SI $value]] != [liberty_value $next_state [list D 1 SE 1 SI $value]]} {
        set ignores_d_when_high 0
      }
      if {[liberty_value $next_state [list D $value SE 1 SI 0]] == [liberty_value $next_state [list D $value SE 1 SI 1]]} {
        set uses_si_when_high 0
      }
    }
  } message]} {
    return "next_state \"$next_state\" of $name has an unknown $message"
  }
  if {!$uses_d_when_low || !$ignores_d_when_high || !$uses_si_when_high} {
    return "next_state \"$next_state\" of $name does not take D with SE low and SI alone with SE high"
  }
  return ""
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# a chain as its pin, runs of equal buffers and its source
proc chain_text {pin source buffers} {
  set steps [list $pin]
  set previous ""
  set run 0
  foreach buffer [concat $buffers [list ""]] {
    if {$buffer eq $previous} {
      incr run
      continue
    }
    if {$run > 0} {
      lappend steps [expr {$run > 1 ? "$run x $previous" : $previous}]
    }
    set previous $buffer
    set run 1
  }
  lappend steps $source
  return [join $steps " <- "]
}

proc by_name {instances} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
}

# first stages of the synchronizers, the instances that the shift mode's
# hold false path to *sync_stage1*/D reaches
set first_stages {}
set partitions {}
foreach inst [$block getInsts] {
  if {[string match *sync_stage1* [$inst getName]]} {
    lappend first_stages $inst
  } elseif {[[$inst getMaster] isBlock] && [$inst findITerm $enable_port] ne "NULL"} {
    lappend partitions $inst
  }
}

set scan_stages 0
set tied_stages 0
set partition_chains 0
set proofs {}
set chains {}
foreach inst [by_name $first_stages] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    puts "INFO $level $name ([$master getName]) has no D pin and is outside the exception"
    continue
  }

  # the reset synchronizers stay out of the chains, and with D tied no path
  # ends at their D
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    lassign [trace_source $data] source buffers
    if {[string match "constant *" $source]} {
      puts "$level $name ([$master getName]) D is tied, [chain_text D $source $buffers]"
      incr tied_stages
    } else {
      puts "FAIL $level $name: [$master getName] has no SE pin and its D is not tied, [chain_text D $source $buffers]"
      incr failures
    }
    continue
  }

  if {![dict exists $proofs [$master getName]]} {
    dict set proofs [$master getName] [scan_mux_proof $master]
  }
  set proof [dict get $proofs [$master getName]]
  if {$proof ne ""} {
    puts "FAIL $level $name: $proof"
    incr failures
  }

  lassign [trace_source $enable] source buffers
  if {$source ne "port $enable_port"} {
    puts "FAIL $level $name: SE does not come from $enable_port through buffers alone, [chain_text SE $source $buffers]"
    incr failures
    continue
  }
  puts "$level $name ([$master getName]) [chain_text SE $enable_port $buffers]"
  dict incr chains [llength $buffers]
  incr scan_stages
}

if {$scan_stages + $tied_stages == 0} {
  puts "FAIL $level: no synchronizer first stage found"
  incr failures
}

# each partition's scan_en pin, behind which the partition's own run holds
# its first stages
foreach inst [by_name $partitions] {
  set pin [$inst findITerm $enable_port]
  lassign [trace_source $pin] source buffers
  if {$source ne "port $enable_port"} {
    puts "FAIL $level [plain_name $inst]: $enable_port does not come from $enable_port through buffers alone,\
      [chain_text $enable_port $source $buffers]"
    incr failures
    continue
  }
  puts "$level partition [plain_name $inst] ([[$inst getMaster] getName]) [chain_text $enable_port $enable_port $buffers]"
  incr partition_chains
}

set depths [lmap {depth count} [lsort -integer -stride 2 $chains] {string cat "$count through $depth buffers"}]
set summary "$level: $scan_stages scan first stages take SE from $enable_port through buffers alone ([join $depths {, }]),\
  $tied_stages have D tied"
if {[llength $partitions] > 0} {
  append summary ", $partition_chains of [llength $partitions] partitions take $enable_port through buffers alone"
}
foreach {master proof} $proofs {
  if {$proof eq ""} {
    puts "$level $master takes D with SE low, and SI alone with SE high"
  }
}
if {$failures > 0} {
  puts "FAIL $summary, $failures failures"
  exit 1
}
puts "PASS $summary"
