source flow/common.tcl

# Each view is written in a session of its own with one corner loaded, since
# with several loaded every view takes the slow clock-to-output. Views of a
# routed database (VIEW_STAGE final, or eco for the saturation ECO) carry the
# engine's own tree and extracted wires; the views of the placed database
# (8_dpl), for the top's synthesis and placement, take placement estimates.
set view $::env(VIEW)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_dpl"}]
set routed [expr {$stage ne "8_dpl"}]
# The routed views go to a folder of their own (STAGE_views), since KLayout
# reads every LEF beside the DEF that it streams.
set views [expr {$routed ? "$out/${stage}_views" : $out}]
file mkdir $views
if {$view eq "lef"} {
    read_db $out/$stage.odb
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
    read_timing $view
    read_db $out/$stage.odb
    set ::abstract_view 1
    if {$routed} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)
    if {$routed} {
        read_spef $out/$stage.spef
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_$view $views/${level}_$view.lib
}
