# Spare cells for metal-only changes. Each cluster is named
# spare_<region>_<index>_<cell> and stands at one point of a grid over its
# region. Its inputs are tied low, its outputs are open, and its tie nets
# and combinational cells are dont_touch; the flip-flop stays free, since a
# dont_touch flop stops the tree builder. A tie net takes a name of its own,
# since a parasitics reader takes the nodes of a net named like an instance
# for that instance's pins.
set spare_cells {
  inv INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}

# cells of one cluster side by side from its point, in rows no wider than
# the region allows; detailed placement then makes them legal
proc spare_cluster {name x y width} {
  global spare_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [ord::microns_to_dbu 0.27]
  set ties {}
  foreach kind {logic flop} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie_$kind]
    set net [odb::dbNet_create $block ${name}_low_$kind]
    [$tie findITerm L] connect $net
    dict set ties $kind $net
  }
  set cells [lmap kind {logic flop} {$block findInst ${name}_tie_$kind}]
  foreach {kind master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    set tie [dict get $ties [expr {$kind eq "flop" ? "flop" : "logic"}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $tie
      }
    }
    lappend cells $inst
  }

  # supplies before the flags, since global_connect passes over dont_touch
  # cells
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect [$block findNet VDD]
      } elseif {$type eq "GROUND"} {
        $iterm connect [$block findNet VSS]
      }
    }
    if {[$inst getName] ne "${name}_flop"} {
      $inst setDoNotTouch 1
    }
  }
  dict for {kind net} $ties {
    $net setDoNotTouch 1
  }
  set column 0
  set row 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$column > 0 && $column + $cell_width > $width} {
      set column 0
      incr row
    }
    $inst setLocation [expr {$x + $column}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr column $cell_width
  }
  return [llength $cells]
}

# a grid of clusters over a box in microns, skipping points on macros
proc spare_grid {region box columns rows} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set width [expr {min([ord::microns_to_dbu 4.0], $x1 - $x0 - [ord::microns_to_dbu 1.0])}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocked [$inst getBBox]
    }
  }
  set index 0
  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns) - $width / 2}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      set inside 0
      foreach box $blocked {
        if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + [ord::microns_to_dbu 1.0] > [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {$inside} continue
      incr count [spare_cluster [format "spare_%s_%02d" $region [incr index]] $x $y $width]
    }
  }
  puts "spares: $region, $index clusters, $count cells"
  return $count
}
