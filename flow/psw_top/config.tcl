set top psw_top

# synthesis
set synth_period_ps 941
set synth_vts {LVT RVT SLVT}

# DFFHQx4 has no scan twin, and clock gates come only from the RTL's wrapper
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# constraints by mode
set sdc_func constraints/psw_top.func.sdc
set sdc_shift constraints/psw_top.shift.sdc

# memories and the hardened partition
set sram_masters {fakeram7_256x256 fakeregfile_128x64 fakeram7_128x64}
set link_lef $::env(LINK_LEF)
set link_lib $::env(LINK_LIB)

# floorplan
set core_margin 1.08
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid, width spacing pitch offset
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}

# scan chains per clock, from scan_in[16] on
set scan_chains {core_clk 3 reg_clk 1}
set scan_first_chain 16
set scan_cell SDFHx1_ASAP7_75t_R

# placement
# spare cell clusters by region, columns and rows
set spare_regions {
  row_channel 12 2
  middle 4 3
  pin_channel_a_low 1 3
  pin_channel_a_high 1 3
  pin_channel_b_low 1 3
  pin_channel_b_high 1 3
  west 1 2
  east 1 2
}
set place_density 0.60
