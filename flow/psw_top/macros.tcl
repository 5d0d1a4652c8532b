# memories and partitions; the memories have one view, which serves every
# corner, and the partition has a timing view per corner beside the slow one
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_lef $link_lef
foreach corner $corners {
  foreach master $sram_masters {
    read_corner_liberty $corner $platform/lib/NLDM/$master.lib
  }
  read_corner_liberty $corner [string map [list .slow. .[dict get {SS slow TT typical FF fast} $corner].] $link_lib]
}
