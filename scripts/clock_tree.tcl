set check clock_tree
source scripts/flat_design.tcl
set failures 0

if {!$::clock_tree_built} {
  puts "FAIL $mode $corner: the clocks are ideal, so there is no tree to measure"
  exit 1
}

# the plan's limits in ps
# the insertion limits name clocks that run only in func, and in shift every
# tree is built out to the core tree's depth to close hold, so the shift
# figures are only reported and the trees are held to one another instead
set core_skew_limit 100.0
if {$mode eq "func"} {
  set partition_skew_limit 80.0
  set rx_insertion_limit 350.0
  set core_insertion_limit 595.0
} else {
  set partition_skew_limit ""
  set rx_insertion_limit ""
  set core_insertion_limit ""
}

# register clock pins by tree and level; each tree starts at its
# functional clock port, which in shift feeds the same tree through its mux
set registers {}
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[string match *spare_*_flop/CLK [get_full_name $pin]]} {
    incr spares
    continue
  }
  dict set registers $pin 1
}
puts "INFO $mode $corner: $spares spare flip-flops, whose clocks are tied, aside"
# The walk enters no root mux by its test input: in shift the reg and
# recovered muxes take scan_clk from a net of the core tree, and that branch
# belongs to the tree behind the mux, not to the core tree.
set test_inputs {}
foreach pin [get_pins -quiet {u_clock_root.*u_mux/B1}] {
  dict set test_inputs $pin 1
}
if {[dict size $test_inputs] != 6} {
  puts "FAIL $mode $corner: expected the test inputs of 6 root muxes, found [dict size $test_inputs]"
  exit 1
}
set arrivals {}
set placed {}
foreach root {core_clk reg_clk rx0_clk rx1_clk rx2_clk rx3_clk} {
  foreach pin [clock_network [sta::get_port_pin [get_ports $root]] $test_inputs] {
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
  set figures [format "%s %s %-34s %7.1f ps" $mode $corner $label $value]
  if {$limit eq ""} {
    puts [format "INFO %s, %d registers" $figures $count]
  } elseif {$value > $limit} {
    puts [format "FAIL %s, limit %.0f ps, %d registers" $figures $limit $count]
    incr failures
  } else {
    puts [format "PASS %s, limit %.0f ps, %d registers" $figures $limit $count]
  }
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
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
set limit [expr {$mode eq "func" ? $core_skew_limit : ""}]
judge "skew core_clk across both levels" [spread $core_values] $limit [llength $core_values]

# alignment of the trees in shift
# scan_clk reaches every tree through its root mux, so a chain that steps
# from one tree into another sees the difference of their arrivals as skew
if {$mode eq "shift"} {
  set core_mean [mean $core_values]
  set every {}
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key root owner
    set values [dict get $arrivals $key]
    set every [concat $every $values]
    set tree_mean [mean $values]
    puts [format "INFO %s %s tree %-8s %-8s mean %6.1f ps, min %6.1f ps, max %6.1f ps, offset from core %+7.1f ps, %d registers" \
      $mode $corner $owner $root $tree_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {$tree_mean - $core_mean}] [llength $values]]
  }
  judge "skew scan_clk across every tree" [spread $every] $core_skew_limit [llength $every]
}

if {$failures} {
  puts "clock_tree $mode $corner: $failures failures"
  exit 1
}
puts "clock_tree $mode $corner: pass"
