source scripts/flat_design.tcl
set failures 0

if {!$::clock_tree_built} {
  puts "FAIL $mode $corner: the clocks are ideal, so there is no tree to measure"
  exit 1
}

# the plan's limits in ps
set partition_skew_limit 80.0
set core_skew_limit 100.0
set rx_insertion_limit 350.0
set core_insertion_limit 595.0

# register clock pins by tree and level; each tree starts at its
# functional clock port, which in shift feeds the same tree through its mux
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers $pin 1
}
set arrivals {}
set placed {}
foreach root {core_clk reg_clk rx0_clk rx1_clk rx2_clk rx3_clk} {
  foreach pin [clock_network [sta::get_port_pin [get_ports $root]]] {
    if {![dict exists $registers $pin]} continue
    set name [get_full_name $pin]
    set owner top
    regexp {^(u_link\d)/} $name -> owner
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL $mode $corner: $name has no clock arrival"
      incr failures
      continue
    }
    dict lappend arrivals [list $root $owner] $arrival
    dict set placed $pin 1
  }
}
set orphans [expr {[dict size $registers] - [dict size $placed]}]
if {$orphans} {
  puts "FAIL $mode $corner: $orphans register clock pins lie on none of the trees"
  incr failures
}

proc judge {label value limit count} {
  global failures mode corner
  set figures [format "%s %s %-34s %7.1f ps, limit %.0f ps, %d registers" $mode $corner $label $value $limit $count]
  if {$value > $limit} {
    puts "FAIL $figures"
    incr failures
  } else {
    puts "PASS $figures"
  }
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# within each partition copy, per tree
set core_values {}
foreach key [lsort [dict keys $arrivals]] {
  lassign $key root owner
  set values [dict get $arrivals $key]
  if {$root eq "core_clk"} {
    set core_values [concat $core_values $values]
  }
  if {$owner eq "top"} continue
  set count [llength $values]
  judge "skew $owner $root" [spread $values] $partition_skew_limit $count
  set limit [expr {$root eq "core_clk" ? $core_insertion_limit : $rx_insertion_limit}]
  judge "insertion $owner $root" [tcl::mathfunc::max {*}$values] $limit $count
}

# core across both levels
judge "skew core_clk across both levels" [spread $core_values] $core_skew_limit [llength $core_values]

if {$failures} {
  puts "clock_tree $mode $corner: $failures failures"
  exit 1
}
puts "clock_tree $mode $corner: pass"
