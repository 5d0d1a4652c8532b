source flow/setup.tcl

# memories and partitions
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}
read_lef $link_lef
read_liberty $link_lib
