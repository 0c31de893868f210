set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# spine centre from the engine rows
set spine_south 0
set spine_north [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pucch_engine"} {
    continue
  }
  if {[$inst getOrient] eq "MX"} {
    set spine_south [expr {max($spine_south, [[$inst getBBox] yMax])}]
  } else {
    set spine_north [expr {min($spine_north, [[$inst getBBox] yMin])}]
  }
}
set spine_centre [expr {($spine_south + $spine_north) / 2.0 / $dbu}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid and top mesh
# M8 has a VDD strap on the spine centre line and VSS straps half a pitch
# either side, so the strap pattern mirrors about the spine and the MX row
# sees the same engine-relative feeds as the R0 row.
# The pitch is half the first one (10.8 um): each M8 strap crossing an
# engine's M5 strap is one of the engine's feeds, and a stack holds seven
# rows of cuts at most (below), so the stacks, not the straps, set the
# drop. At 10.8 um the routed top read 3.03% (VDD) and 3.38% (VSS) against
# its 2.4% share. M8 carries no signal (signal_layers ends at M7).
set m8_width 1.6
set m8_pitch 5.4
set m8_offset [expr {fmod($spine_centre, $m8_pitch)}]
set m9_width 2.0
set m9_pitch 10.0
set bump_pitch 50.0
set bump_columns [expr {int(floor($die_width / ($bump_pitch / 2)))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch / 2) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set m9_offset [expr {fmod($bump_x0, $m9_pitch)}]

# The platform gives M8 and M9 no resistance, which stops any later
# analyze_power_grid. The values are those of the extraction rules and are
# kept in the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The via stacks from M5 to M8 hold seven rows of cuts. With a row for every
# 0.078 um of the 1.6 um M8 strap, their M6 pieces stood 1.54 um tall (the
# deck's M6.W.2 allows 0.64 um on the horizontal M6), and the top and bottom
# V7 cuts had no M7 around them (V7.M7.EN.1 wants 11 nm on two opposite
# sides). Seven rows give 0.52 um of M6, and the M6 to M7 via then reaches
# 11 nm past the V7 cuts above and below.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# engine feeds
define_pdn_grid -name engine -macro -cells pucch_engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

# M5 keep-out
# pdngen cuts straps only at obstructions, so M5 is blocked outside the
# spine while the grid is built and freed again by pdn_post.tcl. The straps
# then stop 0.27 um short of the engines' pin edges and leave the channels
# and margins free.
set m5 [[[ord::get_db] getTech] findLayer M5]
set keepout_gap [expr {round(0.27 * $dbu)}]
odb::dbObstruction_create $block $m5 [$die xMin] [$die yMin] [$die xMax] [expr {$spine_south + $keepout_gap}]
odb::dbObstruction_create $block $m5 [$die xMin] [expr {$spine_north - $keepout_gap}] [$die xMax] [$die yMax]

