source flow/setup.tcl

load_stage $::env(DATABASE)
set out $::env(OUT)
file mkdir $out/layout $out/parasitics

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# placement estimates stand in for extraction, one set for every corner;
# the clocks are propagated first, or their nets are left out
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/TT.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
