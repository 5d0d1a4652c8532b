source flow/setup.tcl
source flow/scan.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# recovered clock pin moved to the north edge
place_pin -pin_name rx_clk -layer M5 -pin_size {0.024 0.096} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / 4.0 / $dbu}] [expr {[$die yMax] / double($dbu) - 0.048}]]

# cells beyond the utilization margin
set filler [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
set core [$block getCoreArea]
set needed [expr {0.2 * [$core dx] * [$core dy] / ([$filler getWidth] * [$filler getHeight])}]
for {set index 0} {$index < $needed} {incr index} {
  odb::dbInst_create $block $filler planted_fill_$index
}

write_db $build/tests/faults.odb

# order file: a core flop moved into rx chain 1, and chain 3 ending on a
# synchronizer's first stage
set chains {}
set channel [open $::env(CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> index]} {
    dict set chains $index header $line
    dict set chains $index flops {}
  } else {
    dict with chains $index {
      lappend flops [string trim $line]
    }
  }
}
close $channel

set core_flops [dict get $chains 3 flops]
set moved [lindex $core_flops 0]
dict set chains 1 flops [concat [dict get $chains 1 flops] [list $moved]]
set core_flops [lrange $core_flops 1 end]
foreach name $core_flops {
  set inst [$block findInst $name]
  set own [clock_port [$inst findITerm CLK]]
  set foreign [lsearch -all -inline -not -exact [fanin_clocks [iterm_net $inst D]] $own]
  if {[llength [lsearch -all -inline -not -exact $foreign {}]]} {
    set core_flops [concat [lsearch -all -inline -not -exact $core_flops $name] [list $name]]
    break
  }
}
dict set chains 3 flops $core_flops

set channel [open $build/tests/faults_chains.txt w]
dict for {index chain} $chains {
  puts $channel [dict get $chain header]
  foreach name [dict get $chain flops] {
    puts $channel "  $name"
  }
}
close $channel
