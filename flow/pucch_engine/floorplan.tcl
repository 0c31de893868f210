# outline
# The core holds the synthesized cells and the six SRAMs at 54%, as a square
# of whole eight-row steps, inside a margin of four rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc unit_cells {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

set design_area [area_of [$block getInsts]]
set step 2.16
set core_side [expr {ceil(sqrt($design_area / 0.54) / $step) * $step}]
set margin 1.08
set side [expr {$core_side + 2 * $margin}]
puts [format "outline: %.0f um2 of cells and macros in a core of %.2f um square" $design_area $core_side]
initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $side $side] \
    -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set west $margin
set east [expr {$side - $margin}]
set north [expr {$side - $margin}]
set middle [expr {$side / 2}]

# grid buffers stacked on the west edge, mirrored so that their pins face
# east into open rows
# Side by side, the outer buffer's pins had to leave through the channel
# between them on M5 alone, and global routing overflowed there. With one
# of them set into the south half, it walled off the rows west of it. The
# few rows between the stacked buffers carry the rails that join the M5
# straps over them to the rest of the grid.
set south $margin
set grid_buffers [macros_of fakeram_256x128]
place_macro -macro_name [lindex $grid_buffers 0] -location [list $west [expr {$north - 84.0 - 0.27}]] -orientation MY
place_macro -macro_name [lindex $grid_buffers 1] -location [list $west $south] -orientation MY
set grid_east [expr {$west + 16.72}]

# The rows before the grid buffers' pins are kept at half density for the
# pins' escape routes.
set escape [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$grid_east + $macro_row_halo}]] \
    [ord::microns_to_dbu $south] \
    [ord::microns_to_dbu [expr {$grid_east + $macro_row_halo + 6.0}]] \
    [ord::microns_to_dbu $north]]
$escape setMaxDensity 50
$escape setSoft

# The correlator takes the column east of the grid buffers, as wide as its
# cells need at the placement density.
set correlator_width [expr {[area_of [unit_cells u_correlator]] / $place_density / $core_side}]
set corr_x [expr {$grid_east + $correlator_width + 2 * $macro_row_halo}]

# corr buffers at the north edge and just above the south band, pins west
# towards the correlator
# Stacked at the centre, they walled off the correlator from the lanes, and
# the read data overflowed global routing in the rows between them. Apart,
# they leave the middle open for it. The south one stands clear of the
# band along the south edge, where the decision unit and the port
# registers run east-west: flush with the edge, it sent their wires 100 um
# round it.
set south_band 12.0
set corr_buffers [macros_of fakeram7_64x256]
place_macro -macro_name [lindex $corr_buffers 0] -location [list $corr_x [expr {$north - 46.8 - 0.27}]] -orientation R0
place_macro -macro_name [lindex $corr_buffers 1] -location [list $corr_x [expr {$south + $south_band}]] -orientation R0

# metric RAMs on the east edge beside their lanes, pins west
set y [expr {$middle + 6.0}]
foreach name [macros_of fakeregfile_128x64] {
    place_macro -macro_name $name -location [list [expr {$east - 8.36}] $y] -orientation R0
    set y [expr {$y - 33.6 - 12.0}]
}

# Room is kept beside the corr buffers' write pins, where the correlator's
# drain registers sit, for a later change to the drain stage. The blockages
# are soft, so that legalization may still use them.
foreach {bottom top} [list [expr {$south + $south_band}] [expr {$south + $south_band + 46.8}] [expr {$north - 46.8}] $north] {
    set drain_room [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$corr_x - 10.0}]] \
        [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu [expr {$corr_x - $macro_row_halo}]] \
        [ord::microns_to_dbu $top]]
    $drain_room setMaxDensity 50
    $drain_room setSoft
}
