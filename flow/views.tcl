# one corner a session, since with several loaded the fast view gets the
# slow corner's clock-to-output
set ::env(CORNERS) $::env(CORNER)

# One thread: at 14 threads OpenROAD stopped with a segmentation fault in
# sta::Search::deleteFilterTags while writing a partition view, twice in
# three runs of the same inputs (release-1.1b's fast view, release-1.1c's
# typical view), where the same stage had run through before
set ::env(THREADS) 1
source flow/setup.tcl
set corner $::env(CORNER)

# the top has views in shift as well, from its shift constraints
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set mode_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
set library_name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]

# The top's late model takes the partitions' latest clock-to-output and its
# early model their earliest. macros.tcl reads each partition's late view
# for the corner, and the early view is read over it for min.
if {$block_name eq "psw_top"} {
  if {![string match *.slow.late.lib $link_lib]} {
    error "views: LINK_LIB must name the partition's late view at SS, not $link_lib"
  }
  set link_view [dict get {SS slow TT typical FF fast} $corner]
  read_liberty -min [string map [list .slow.late. .$link_view.early.] $link_lib]
}

# a routed database comes with its extracted parasitics and its clock trees;
# a placed one, for an early look at the top, is estimated with ideal clocks
read_db $::env(DATABASE)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Constraints without the input drivers, since write_timing_model counts a
# driving cell into every arc of the model, and without the output load,
# which the output tables would otherwise count a second time under the
# parent's own load (34 ps at SS on top-015).
set channel [open $mode_sdc]
set lines [split [read $channel] "\n"]
close $channel
set dropped {^set_(driving_cell|load) }
set view_sdc $build/views_${mode}_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines $dropped] "\n"]
close $channel
read_sdc $view_sdc

# The partition's clock pins take the transitions that the top's trees
# deliver there (mean of the four copies, run top-021 on its global routes).
# From an ideal edge the views read the recovered clock 11.5 ps early at SS
# against the 47 to 53 ps that the top's root mux gave on top-020.
if {$block_name eq "psw_link"} {
  set clock_pin_transitions {
    SS {core_clk 17 rx_clk 42}
    TT {core_clk 12 rx_clk 30}
    FF {core_clk 10 rx_clk 24}
  }
  dict for {clock transition} [dict get $clock_pin_transitions $corner] {
    set_input_transition $transition [get_ports $clock]
  }
}

# the scan enable stays free, as in the flow, so that the model carries the
# shift paths into the chains besides the functional ones
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name $library_name -cell_name $top $::env(LIBERTY)
source flow/view_checks.tcl

# The model sets no transition limit on the inputs, so a long net at the
# parent could reach a pin with any slew and the parent would neither see
# nor repair it. Each input takes the cells' own limit (the kit's
# default_max_transition), which the partition's check tables also reach,
# so the parent's repair and electrical checks hold its nets to it.
set input_max_transition 320
set channel [open $::env(LIBERTY)]
set text [read $channel]
close $channel
set limited [regsub -all {(\n *pin\("[^"]+"\) \{\n( *)direction : input;\n)} $text "\\1\\2max_transition : $input_max_transition;\n" text]
if {$limited == 0} {
  error "views: no input pin in $::env(LIBERTY)"
}
set channel [open $::env(LIBERTY) w]
puts -nonewline $channel $text
close $channel
puts "views: $limited input pins limited to $input_max_transition ps"

# abstract with the pins and every layer up to M5 blocked
if {[info exists ::env(LEF)] && $block_name eq "psw_link"} {
  set lef $::env(LEF)
  write_abstract_lef -bloat_occupied_layers $lef

  # M6 holds only the grid's straps, which the abstract keeps as pins, so its
  # obstruction is dropped to leave the top its tracks between them
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n *?OBS\n.*?\n *?END\n} $text obstruction]} {
    error "views: $lef has no obstructions"
  }
  set section [string range $text {*}$obstruction]
  regsub {\n *LAYER M6 ;(\n *RECT [^\n]*)+} $section "" section
  foreach layer {M1 M2 M3 M4 M5} {
    if {![regexp "\n *LAYER $layer ;" $section]} {
      error "views: $lef leaves $layer open"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "\n *PIN $supply\n(\[^\n\]*\n){1,4} *LAYER M6 ;" $text]} {
      error "views: $lef has no M6 pin for $supply"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [string replace $text {*}$obstruction $section]
  close $channel
}

# the top's abstract for the hand-off, as written
if {[info exists ::env(LEF)] && $block_name ne "psw_link"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# an early model beside the late one, where one is asked for
if {[info exists ::env(EARLY_LIBERTY)]} {
  source flow/early_model.tcl
}
