# the stand-in's own late and early models, written as views.tcl writes
# them; then one setup table of the late model moved by 50 ps, one hold arc
# taken out of the early model, one of its clock-to-output tables moved
# 30 ps later, and a late model whose check tables are over the wrong
# transition
set out $::env(OUT)
file mkdir $out

set channel [open constraints/psw_top.func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set ::env(SDC) $out/model_faults.sdc
set channel [open $::env(SDC) w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel

set check model_check_faults
source scripts/flat_design.tcl
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name psw_top_$corner -cell_name psw_top $out/model_written.lib
set ::env(LIBERTY) $out/model_written.lib
set ::env(EARLY_LIBERTY) $out/model_written.early.lib
set view_sdc $::env(SDC)

# view_checks.tcl is an OpenROAD script
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/view_checks.tcl
source flow/early_model.tcl

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
}

# a timing group of a pin, as the range of its lines
proc timing_group {lines pin type} {
  set first [lsearch -exact $lines "    pin(\"$pin\") \{"]
  if {$first < 0} {
    error "model_check_faults: no pin $pin"
  }
  for {set line [expr {$first + 1}]} {$line < [llength $lines] && [lindex $lines $line] ne "    \}"} {incr line} {
    if {[lindex $lines $line] eq "      timing() \{" && [string trim [lindex $lines [expr {$line + 2}]]] eq "timing_type : $type;"} {
      set last [lsearch -start $line -exact $lines "      \}"]
      return [list $line $last]
    }
  }
  error "model_check_faults: no $type arc at $pin"
}

# a table's values moved by a delay
proc move_values {lines first table delay} {
  set line [lsearch -start $first -regexp $lines "^\\s*$table"]
  set line [lsearch -start $line -regexp $lines {^\s*values}]
  regexp {^(\s*values\(")([^"]*)("\).*)$} [lindex $lines $line] -> head text tail
  return [lreplace $lines $line $line "$head[join [lmap value [split $text ,] {format %.5f [expr {$value + $delay}]}] {, }]$tail"]
}

# tod[0] rise setup to core_clk, 50 ps later
set lines [read_lines $out/model_written.lib]
lassign [timing_group $lines {tod[0]} setup_rising] first last
set lines [move_values $lines $first rise_constraint 50.0]
write_lines $out/model_planted.lib $lines

# tod[1] without its hold arc in the early model
set lines [read_lines $out/model_written.early.lib]
lassign [timing_group $lines {tod[1]} hold_rising] first last
set lines [lreplace $lines $first $last]

# out_valid rising 30 ps later in the early model
lassign [timing_group $lines out_valid rising_edge] first last
set lines [move_values $lines $first cell_rise 30.0]
write_lines $out/model_planted.early.lib $lines

# the late model's checks over the clock's transition in place of the pin's
set lines [read_lines $out/model_written.lib]
set lines [lmap line $lines {string map {constrained_pin_transition related_pin_transition} $line}]
write_lines $out/model_variable.lib $lines

puts "model_check_faults: tod\[0\] rise setup 50 ps later, tod\[1\] hold arc removed, out_valid rise 30 ps later, checks over the clock's transition"
