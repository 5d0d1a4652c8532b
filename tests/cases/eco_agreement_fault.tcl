# a copy of an extraction with every capacitance of one net scaled; the net
# is named (NET), or found as the net of an instance pin (PIN, inst/pin),
# since the router's net names change from one layout to the next
set factor $::env(FACTOR)
if {[info exists ::env(PIN)]} {
  set cell [string map {\\ {}} [file dirname $::env(PIN)]]
  set pin [file tail $::env(PIN)]
  set input [open $::env(SPEF)]
  set cell_index ""
  set current ""
  set net ""
  while {[gets $input line] >= 0} {
    if {$cell_index eq "" && [regexp {^(\*[0-9]+) (\S+)$} $line -> number name] && [string map {\\ {}} $name] eq $cell} {
      set cell_index $number
    } elseif {[regexp {^\*D_NET (\S+) } $line -> current]} {
    } elseif {$cell_index ne "" && [regexp {^\*I (\S+) } $line -> connection] && $connection eq "$cell_index:$pin"} {
      set net $current
      break
    }
  }
  close $input
  if {$net eq ""} {
    error "no net of $::env(PIN) in $::env(SPEF)"
  }
} else {
  set net $::env(NET)
}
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
  } elseif {$section eq "cap" && [regexp {^(.*\s)(\S+)(\s*)$} $line -> head value tail] && [string is double -strict $value]} {
    # the value alone is replaced, so that a pin name with brackets keeps
    # its spelling
    set line "$head[expr {$value * $factor}]$tail"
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
