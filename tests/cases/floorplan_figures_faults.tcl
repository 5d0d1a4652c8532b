read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a plane buffer macro moved 12 um east, which opens a plain channel
# beside the macro that it abutted
set inst [$block findInst u_buffer_a.u_bank0_high]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 12 * $dbu}] $y
write_db $::env(OUT)

# partition: half of its RVT cells swapped to SLVT, and a floorplan recorded
# at 50%
set link_db [odb::dbDatabase_create]
odb::read_db $link_db $::env(LINK_DATABASE)
set link_block [[$link_db getChip] getBlock]
set index 0
foreach inst [$link_block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_R $name] || [incr index] % 2} continue
  set slvt [$link_db findMaster [string range $name 0 end-2]_SL]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
  }
}
[odb::dbDoubleProperty_find $link_block floorplan_utilization] setValue 50.0
odb::write_db $link_db $::env(LINK_OUT)
