source flow/setup.tcl
source flow/scan.tcl

read_verilog $build/1_synth.v
link_design $top
read_sdc $sdc_func

# scan cells before the core is sized, since they are larger
scan_replace $scan_cell scan_en

# core from the cell area at the planned utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_height 0.27
set site_width 0.054
set core_area [expr {$cell_area / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area * $core_aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create [ord::get_db_block] floorplan_utilization [expr {100 * $cell_area / $core_width / $core_height}]

# pins spread along an edge between two fractions of its length, on the
# layer's tracks and clear of the power straps on that layer
proc place_edge_pins {edge names from to} {
  global pin_layer_horizontal pin_layer_vertical strap_m5
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {$edge in {north south}} {
    set layer $pin_layer_vertical
    set low [expr {[$die xMin] / double($dbu)}]
    set length [expr {[$die dx] / double($dbu)}]
    set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  } else {
    set layer $pin_layer_horizontal
    set low [expr {[$die yMin] / double($dbu)}]
    set length [expr {[$die dy] / double($dbu)}]
    set x [expr {$edge eq "east" ? [$die xMax] / double($dbu) : [$die xMin] / double($dbu)}]
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
  set count [llength $names]
  set step [expr {($to - $from) * $length / $count}]
  set core_low [expr {[$core xMin] / double($dbu)}]
  lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
  set strap_span [expr {2 * $strap_width + $strap_spacing}]
  set previous -1.0
  set index 0
  foreach name $names {
    set position [expr {$low + $from * $length + ($index + 0.5) * $step}]
    set track [expr {round(($position - $track_offset) / $pitch)}]
    while 1 {
      set position [expr {$track_offset + $track * $pitch}]
      set clear [expr {$position > $previous + 2 * $pitch - 1e-6}]
      if {$layer eq "M5"} {
        set phase [expr {fmod($position - $core_low - $strap_offset + $strap_pitch, $strap_pitch)}]
        if {$phase > $strap_pitch - 2 * $pitch || $phase < $strap_span + 2 * $pitch} {
          set clear 0
        }
      }
      if {$clear} break
      incr track
    }
    set previous $position
    set inset [expr {$edge in {north east} ? -2 * $width : 2 * $width}]
    if {$edge in {north south}} {
      set location [list $position [expr {$y + $inset}]]
      set size [list $width [expr {4 * $width}]]
    } else {
      set location [list [expr {$x + $inset}] $position]
      set size [list [expr {4 * $width}] $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

source flow/$block_name/pins.tcl

# well taps within the kit's distance
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage $build/2_floorplan.odb
