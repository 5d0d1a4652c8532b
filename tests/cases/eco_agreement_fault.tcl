# a copy of an extraction with every capacitance of one net scaled
set net $::env(NET)
set factor $::env(FACTOR)
set input [open $::env(SPEF)]
set output [open $::env(OUT).partial w]
set index ""
set section ""
set scaled 0
while {[gets $input line] >= 0} {
  if {$index eq "" && [regexp {^(\*[0-9]+) (\S+)$} $line -> number name] && [string map {\\ {}} $name] eq $net} {
    set index $number
  }
  if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
    set section [expr {$name eq $index || $name eq $net ? "net" : ""}]
    if {$section eq "net"} {
      set line "*D_NET $name [expr {$total * $factor}]"
    }
  } elseif {$section eq "net" && $line eq "*CAP"} {
    set section cap
  } elseif {$section eq "cap" && [string match {\**} $line]} {
    set section ""
  } elseif {$section eq "cap" && [llength $line] >= 3} {
    set line [lreplace $line end end [expr {[lindex $line end] * $factor}]]
    incr scaled
  }
  puts $output $line
}
close $input
close $output
if {!$scaled} {
  error "no capacitance of $net in $::env(SPEF)"
}
file rename -force $::env(OUT).partial $::env(OUT)
puts "$net: $scaled capacitances scaled by $factor in $::env(OUT)"
