set mode $::env(MODE)
set corner $::env(CORNER)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "psw_top"}]
set link_out $::env(LINK_OUT)
set top_out $::env(TOP_OUT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
set partitions {u_link0 u_link1 u_link2 u_link3}
set platform $::env(FLOW_HOME)/platforms/asap7
set work [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks"}]
set logs $work/logs
file mkdir $logs $work/liberty

# placed stand-ins have no tree, so their clocks stay ideal
set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]

# inputs
set inputs [list $link_out/layout/final.v $link_out/parasitics/$corner.spef $sdc]
if {$level eq "psw_top"} {
  lappend inputs $top_out/layout/final.v $top_out/parasitics/$corner.spef
}
set missing 0
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL $file is missing"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# cell views of the corner, the first release of each set as in the flow
suppress_msg 1212
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach file $liberty_files {
  # OpenSTA passes no clock edge through an ICG whose test enable is held
  # high, which leaves every gated register untimed in shift, so the clock
  # gates' arcs are read from a copy without their when conditions
  if {[string match *_SEQ_* $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set copy $work/liberty/[file tail $file]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text ""]
    close $channel
    file rename -force $copy.[pid] $copy
    set file $copy
  }
  read_liberty $file
}

# the memories have one view for every corner
set memories {fakeram7_256x256 fakeregfile_128x64 fakeram7_128x64}
foreach master $memories {
  read_liberty $platform/lib/NLDM/$master.lib
}

# both levels as netlists, with each copy's parasitics. Every check that
# reads the design names its own logs, since the checks of one mode and
# corner run side by side
if {![info exists check]} {
  error "flat_design: the sourcing check sets 'check' to its name"
}
set read_log $logs/read_${check}_${level}_${mode}_$corner.log
log_begin $read_log
read_verilog $link_out/layout/final.v
if {$level eq "psw_top"} {
  read_verilog $top_out/layout/final.v
}
link_design $level
if {$level eq "psw_top"} {
  read_spef $top_out/parasitics/$corner.spef
  foreach partition $partitions {
    read_spef -path $partition $link_out/parasitics/$corner.spef
  }
} else {
  read_spef $link_out/parasitics/$corner.spef
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# port budgets count from the mean clock arrival at the top's own registers,
# as in sign-off, so the clock inputs of the partitions and the memories are
# held low while the SDC is read. A recovered clock reaches no register of
# the top and so counts from its port, where its data arrives with it
set clock_inputs {}
if {$level eq "psw_top"} {
  foreach port [get_pins [lmap partition $partitions {string cat $partition /*clk}]] {
    lappend clock_inputs {*}[get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
  }
}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
    lappend clock_inputs $pin
  }
}
if {[llength $clock_inputs]} {
  set_case_analysis 0 $clock_inputs
}
read_sdc $sdc
if {[llength $clock_inputs]} {
  unset_case_analysis $clock_inputs
}

# the partitions' own SDC bounds their crossings between the recovered
# clock and core; the top's SDC times a partition by its view and leaves
# them out, so flat they are bounded here by clock, as inside
if {$level eq "psw_top" && $mode eq "func"} {
  set core_period [get_property [get_clocks core_clk] period]
  foreach link {0 1 2 3} {
    set_max_delay -ignore_clock_latency -from [get_clocks rx${link}_clk] -to [get_clocks core_clk] $core_period
    set_false_path -hold -from [get_clocks rx${link}_clk] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx${link}_clk] $core_period
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx${link}_clk]
  }
}

# in shift the partitions' own SDC takes the hold check off their
# synchronizers' first stage, which the top's pattern does not reach inside
# a partition, so it is applied here to each one, as inside
if {$level eq "psw_top" && $mode eq "shift"} {
  set_false_path -hold -to [get_pins [lmap partition $partitions {string cat $partition /*sync_stage1*/D}]]
}
log_end

# every cell linked and every name in the constraints found
set channel [open $read_log]
set unmatched 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {not found|black box} $line]} {
    puts "FAIL $line"
    incr unmatched
  }
}
close $channel
if {$unmatched} {
  exit 1
}
puts "PASS $level read in $mode at $corner, every cell linked and every name in $sdc found"

# parasitics on every driver that has loads; an unused input port keeps a
# bare net, which the parasitics can leave out
set annotation_log $logs/annotation_${check}_${level}_${mode}_$corner.log
log_begin $annotation_log
report_parasitic_annotation -report_unannotated
log_end
set channel [open $annotation_log]
set unannotated 0
set bare 0
foreach line [split [read $channel] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  } elseif {[llength [get_pins -quiet $name]]} {
    set pin [get_pins $name]
  } else {
    puts "FAIL $level $mode $corner: $name has no parasitics"
    incr unannotated
    continue
  }
  set loads 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    puts "FAIL $level $mode $corner: $name drives $loads pins without parasitics"
    incr unannotated
  } else {
    incr bare
  }
}
close $channel
if {$unannotated} {
  exit 1
}
puts "PASS $level $mode $corner: parasitics on every driver with loads, $bare drivers without loads aside"

# clock network pins from a source pin, through wires, buffers, gates and
# muxes down to the register and macro clock pins. With timed set, the walk
# leaves out the arcs that case analysis turns off, such as a root mux's
# unselected input, and keeps to the pins that the clock reaches in the mode
proc clock_network {source {stops {}} {timed 0}} {
  set seen {}
  set waiting [$source vertices]
  while {[llength $waiting]} {
    set vertex [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    set pin [$vertex pin]
    if {[dict exists $seen $pin] || [dict exists $stops $pin]} continue
    dict set seen $pin 1
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {$timed && [$edge is_disabled_constant]} continue
      if {[$edge role] in {wire combinational}} {
        lappend waiting [$edge to]
      }
    }
    $edges finish
  }
  return [dict keys $seen]
}
