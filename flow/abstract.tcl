source flow/common.tcl

# Each view is written in a session of its own with one corner loaded, since
# with several loaded every view takes the slow clock-to-output. Views of the
# final database carry the engine's own tree and extracted wires.
set view $::env(VIEW)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_dpl"}]
# The routed views go to a folder of their own, since KLayout reads every
# LEF beside the DEF that it streams.
set views [expr {$stage eq "final" ? "$out/final_views" : $out}]
file mkdir $views
if {$view eq "lef"} {
    read_db $out/$stage.odb
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
    read_timing $view
    read_db $out/$stage.odb
    set ::abstract_view 1
    if {$stage eq "final"} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)
    if {$stage eq "final"} {
        read_spef $out/final.spef
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_$view $views/${level}_$view.lib
}
