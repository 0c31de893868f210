# passing-bus stations
# The bus is a chain from the west pins through three stations to the east
# pins, and its length is the same wherever the stations stand along it,
# so the placer packed all three between 320 and 520 um and the pins' wires
# ran 300 um and more. Each station is fenced into the spine at its own
# place: the west one 48 um in from the engines' west edge, the middle one
# at the centre, the east one at the engines' east edge. Beside the pins,
# the west station's 513 drops and their hold buffers met the RE port's in
# the spine's first 50 um, and global routing there still overflowed after
# 20 iterations. The fences are made after the scan swap, which replaces
# every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_south [$die yMax]
set row_north [$die yMin]
foreach row [$block getRows] {
  set row_south [expr {min($row_south, [[$row getBBox] yMin])}]
  set row_north [expr {max($row_north, [[$row getBBox] yMax])}]
}
set engine_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pucch_engine"} {
    set engine_west [expr {min($engine_west, [[$inst getBBox] xMin])}]
  }
}

set station_width [expr {round(64.0 * $dbu)}]
set station_places [list u_pass_west [expr {$engine_west + round(48.0 * $dbu)}] \
  u_pass_middle [expr {([$die xMax] - $station_width) / 2}] \
  u_pass_east [expr {[$die xMax] - $engine_west - $station_width}]]
foreach {station west} $station_places {
  set region [odb::dbRegion_create $block ${station}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $west $row_south [expr {$west + $station_width}] $row_north
  set group [odb::dbGroup_create $region ${station}_cells]
  set flops 0
  set members 0
  foreach inst [$block getInsts] {
    if {[string match ${station}/* [$inst getName]]} {
      $group addInst $inst
      incr members
      incr flops [string match SDF* [[$inst getMaster] getName]]
    }
  }
  if {$flops != 513} {
    error "$station: $flops scan flops found for its fence, not 513"
  }
  puts [format "station fence: %s at %.2f to %.2f um, %d cells" $station [expr {$west / double($dbu)}] \
    [expr {($west + $station_width) / double($dbu)}] $members]
}
