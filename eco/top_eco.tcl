# Top of the saturation ECO
# The engine's ECO keeps its outline, pins, ports and clock tree (the
# engine's [frozen] keep list), so the top's final database stands as it
# is: it is written again as eco.* with the ECO engine's layout merged
# into the GDS (BLOCK_GDS) and timed on the ECO engine's views
# (EXTRA_VIEWS). A miss at the engines' ports then shows in the top's ECO
# sign-off run rather than being repaired here.
source flow/common.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner] [sram_libs]] {
        read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}
read_db $out/final.odb

# The database holds the final engine's abstract, which the layout was made
# with. The ECO engine's LEF (EXTRA_VIEWS) can differ from it in its
# obstructions, since they follow the placed cells (its first ECO top
# failed the macros check on obstructions 72 nm wider on M1 to M5 and the
# implant layers), so each engine instance takes the ECO engine's abstract,
# read into a library of its own; the pins must match.
set eco_lefs [lsearch -all -inline -glob $extra_views *.lef]
if {[llength $eco_lefs] != 1} {
    error "top ECO: one engine LEF expected in EXTRA_VIEWS, found [llength $eco_lefs]"
}
# (in a folder of its own: the GDS stream reads every LEF beside the DEF)
file mkdir $out/eco_abstract
set eco_lef $out/eco_abstract/pucch_engine_eco_abstract.lef
file copy -force [lindex $eco_lefs 0] $eco_lef
read_lef -library $eco_lef
set eco_lib [[ord::get_db] findLib [file rootname [file tail $eco_lef]]]
if {$eco_lib eq "NULL"} {
    error "top ECO: no library read from $eco_lef"
}
set eco_master [$eco_lib findMaster pucch_engine]
if {$eco_master eq "NULL"} {
    error "top ECO: $eco_lef has no pucch_engine macro"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "pucch_engine" || $master eq $eco_master} continue
    foreach mterm [$master getMTerms] {
        if {[$eco_master findMTerm [$mterm getName]] eq "NULL"} {
            error "top ECO: pin [$mterm getName] of the final engine is missing from the ECO engine"
        }
    }
    if {![$inst swapMaster $eco_master]} {
        error "top ECO: [$inst getName] did not take the ECO engine's abstract"
    }
    incr swapped
}
if {$swapped != 8} {
    error "top ECO: $swapped engine instances took the ECO engine's abstract, not 8"
}
puts "engine instances on the ECO engine's abstract: $swapped"

set result eco
source flow/write_routed.tcl
