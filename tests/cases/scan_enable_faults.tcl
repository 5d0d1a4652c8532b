read_db $::env(DATABASE)
set level $::env(LEVEL)
set db [ord::get_db]
set block [ord::get_db_block]
set expected [open $::env(EXPECTED) w]

set scan_stages {}
set partitions {}
foreach inst [$block getInsts] {
  if {[string match *sync_stage1* [$inst getName]] && [$inst findITerm SE] ne "NULL"} {
    lappend scan_stages $inst
  } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    lappend partitions $inst
  }
}
set scan_stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_stages]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# a new cell between a pin and the net that fed it, on a net of its own
proc plant {pin master_name name inputs} {
  global db block
  set old_net [$pin getNet]
  set cell [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $pin disconnect
  $pin connect $new_net
  foreach input $inputs {
    [$cell findITerm $input] connect $old_net
  }
  foreach output {Y H L} {
    set iterm [$cell findITerm $output]
    if {$iterm ne "NULL"} {
      $iterm connect $new_net
    }
  }
  return "[[$cell getMaster] getName] ($name)"
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

if {$level eq "psw_link"} {
  # an inverter, a gate and a tie on three first stages' SE
  lassign $scan_stages inverted gated tied replaced
  set cell [plant [$inverted findITerm SE] INVx1_ASAP7_75t_R planted_inverter A]
  puts $expected "FAIL $level [plain_name $inverted]: SE does not come from scan_en through buffers alone, SE <- $cell, which is not a buffer"
  set cell [plant [$gated findITerm SE] AND2x2_ASAP7_75t_R planted_gate A]
  [[$block findInst planted_gate] findITerm B] connect [[$block findBTerm scan_mode] getNet]
  puts $expected "FAIL $level [plain_name $gated]: SE does not come from scan_en through buffers alone, SE <- $cell, which is not a buffer"
  plant [$tied findITerm SE] TIELOx1_ASAP7_75t_R planted_tie {}
  puts $expected "FAIL $level [plain_name $tied]: SE does not come from scan_en through buffers alone, SE <- constant 0"

  # a fourth first stage without scan, its D still on the other domain
  set name [$replaced getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$replaced findITerm $pin] getNet]
  }
  odb::dbInst_destroy $replaced
  set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
  dict for {pin net} $nets {
    [$plain findITerm $pin] connect $net
  }
  puts $expected "FAIL $level [plain_name $plain]: DFFHQNx1_ASAP7_75t_R has no SE pin and its D is not tied"
} else {
  # an inverter on one partition's scan_en and a first stage's SE tied high
  set partition [lindex $partitions 2]
  set cell [plant [$partition findITerm scan_en] INVx1_ASAP7_75t_R planted_inverter A]
  puts $expected "FAIL $level [plain_name $partition]: scan_en does not come from scan_en through buffers alone, scan_en <- $cell, which is not a buffer"
  set tied [lindex $scan_stages 0]
  plant [$tied findITerm SE] TIEHIx1_ASAP7_75t_R planted_tie {}
  puts $expected "FAIL $level [plain_name $tied]: SE does not come from scan_en through buffers alone, SE <- constant 1"
}

close $expected
write_db $::env(OUT)
