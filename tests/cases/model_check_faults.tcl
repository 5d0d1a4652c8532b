# the stand-in's own model, written with the constraints views.tcl gives
# write_timing_model, then one setup value moved by 50 ps and one hold arc
# taken out
set out $::env(OUT)
file mkdir $out

set channel [open constraints/psw_top.func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set ::env(SDC) $out/model_faults.sdc
set channel [open $::env(SDC) w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel

source scripts/flat_design.tcl
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name psw_top_$corner -cell_name psw_top $out/model_written.lib

set channel [open $out/model_written.lib]
set lines [split [read $channel] "\n"]
close $channel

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

# tod[0] rise setup to core_clk, 50 ps later
lassign [timing_group $lines {tod[0]} setup_rising] first last
set line [lsearch -start $first -regexp $lines {^\s*rise_constraint}]
incr line
regexp {values\("([-0-9.]+)"\)} [lindex $lines $line] -> value
set shifted [format %.5f [expr {$value + 50.0}]]
lset lines $line "          values(\"$shifted\");"

# tod[1] without its hold arc
lassign [timing_group $lines {tod[1]} hold_rising] first last
set lines [lreplace $lines $first $last]

set channel [open $out/model_planted.lib w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "model_check_faults: tod\[0\] rise setup moved from $value to $shifted ps, tod\[1\] hold arc removed"
