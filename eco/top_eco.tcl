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

set result eco
source flow/write_routed.tcl
