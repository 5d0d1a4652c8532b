# a copy of a partition view with every setup check on tod raised by RAISE ps
set raise $::env(RAISE)
set input [open $::env(VIEW)]
set output [open $::env(OUT).partial w]
set pin ""
set type ""
set raised 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[string match {tod\[*} $pin] && $type eq "setup_rising" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    set values [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + $raise}]}]
    set line "${indent}values(\"[join $values {, }]\");"
    incr raised
  }
  puts $output $line
}
close $input
close $output
if {!$raised} {
  error "no setup check on tod in $::env(VIEW)"
}
file rename -force $::env(OUT).partial $::env(OUT)
puts "view_agreement_fault: $raised tables of tod setup checks raised by $raise ps"
