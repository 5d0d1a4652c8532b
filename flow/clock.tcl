# the net at the top of a buffered clock branch, through the tree's buffers
proc clock_branch_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [iterm_net $inst A]
  }
}

# memory clock pins leave their nets before the tree is built, so that the
# tree builder does not put them on a macro tree of their own
proc detach_memory_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "detach_memory_clocks: [llength $detached] clock pins"
  return $detached
}

# each memory clock pin joins the nearest leaf of the register tree that
# grew from its former net, so that it is clocked with the flops
proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![has_mterms [$inst getMaster] {D CLK}]} continue
    set net [iterm_net $inst CLK]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict set leaves [$net getName] [list [[clock_branch_root $net] getName] [inst_center [$driver getInst]]]
  }
  foreach item $detached {
    lassign $item iterm root_name
    lassign [inst_center [$iterm getInst]] x y
    set best ""
    set best_distance 0
    dict for {leaf info} $leaves {
      lassign $info leaf_root center
      if {$leaf_root ne $root_name} continue
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "attach_memory_clocks: no leaf of $root_name for [[$iterm getInst] getName]"
    }
    $iterm connect [$block findNet $best]
    puts [format "attach_memory_clocks: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
