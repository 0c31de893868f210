source flow/common.tcl
load_stage 4_scan

# Pins beyond the rows are moved onto the nearest row edge while the cells
# are spread, and put back after. Their wires to the rows are fixed by the
# floorplan, and their pull into space without rows keeps the placer from
# converging (GPL-0305).
proc shift_pin_shapes {pins sign} {
    set moved {}
    foreach pin $pins {
        lassign $pin bterm bpin box distance
        set shift [expr {$sign * $distance}]
        set layer [$box getTechLayer]
        set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        odb::dbBox_destroy $box
        lappend moved [list $bterm $bpin [odb::dbBox_create $bpin $layer {*}$corners] $distance]
    }
    return $moved
}

set moved_pins {}
if {$pins_over_macros} {
    set moved_pins [shift_pin_shapes [pins_beyond_rows] 1]
    puts "pins moved to the rows for placement: [llength $moved_pins]"
}

level_hook place

global_placement \
    -timing_driven \
    -density $place_density \
    -pad_left $place_padding \
    -pad_right $place_padding

shift_pin_shapes $moved_pins -1

# Fences of the level's hook serve global placement alone. Legalization then
# keeps their cells where they stand, and check_placement stops on a fenced
# design with a vector range check.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
save_stage 5_gpl
