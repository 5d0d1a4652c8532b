set top psw_link

# synthesis
set synth_period_ps 941
set synth_vts {LVT RVT SLVT}

# DFFHQx4 has no scan twin, and clock gates come only from the RTL's wrapper
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# constraints by mode
set sdc_func constraints/psw_link.func.sdc
set sdc_shift constraints/psw_link.shift.sdc

# floorplan
set core_utilization 0.58
# a flat 39 x 106.6 um core, so that four partitions, the side bands and
# three plain channels of at most 10 um fill the top's 3:1 south row
set core_aspect [expr {39.0 / 106.6}]
set core_margin 1.08
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set keepouts {}

# power grid, width spacing pitch offset
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}

# scan chains per clock, in scan_in bit order
set scan_chains {rx_clk 2 core_clk 2}
set scan_cell SDFHx1_ASAP7_75t_R

# placement
set place_density 0.70

# spare cell clusters by region, columns and rows; the recovered side is
# the south 60 % of the rows, where the rx flops lie
set spare_regions {
  recovered {1.08 1.08 107.676 24.0} 6 2
  core {1.08 24.0 107.676 40.23} 6 1
}
