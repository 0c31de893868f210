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

    # obstructions over the whole outline
    # The bloated obstructions end where the block's own shapes end, 0.41 um
    # short of the east edge at final and 0.34 um after the saturation ECO,
    # and a top wire routed in that strip shorted to the ECO's engine. Each
    # obstruction is widened to the outline, so that no top wire runs inside
    # the block on its layers and an ECO within the outline meets none.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set file [open $views/$level.lef]
    set lines [split [read $file] \n]
    close $file
    set in_obs 0
    set widened 0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*RECT\s} $line]} {
            set line "     $outline"
            incr widened
        }
        lappend result $line
    }
    if {!$widened} {
        error "no obstruction found in $views/$level.lef"
    }
    set file [open $views/$level.lef w]
    puts -nonewline $file [join $result \n]
    close $file
    puts "obstructions widened to the outline: $widened"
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
