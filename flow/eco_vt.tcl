source flow/common.tcl
source flow/vt.tcl
if {[info exists ::env(BUILD_DIR)]} {
    set out $::env(BUILD_DIR)
}

# Last repair on the routed database: threshold-voltage swaps alone.
# A cell and its faster flavour share their layout, so a swap moves no cell
# and changes no wire, and the extraction of the round before stays valid
# for the timing here. Each register-to-register path that misses setup at
# the slow corner, or passes it by less than the margin, has its slowest
# cell swapped to SLVT, one cell at a time and timed again, until the path
# meets the margin. A swap that takes a pin below the hold floor at the fast
# corner is undone. Port paths are left alone: a level's port timing is
# judged with the level above it (flat timing), and a swap there would
# change the level's timing views. The SLVT share stays under its bar.
# Then the nets of the router markers that the round before left are routed
# again (below).
# ECO_INPUT names the routed database and its extraction, ECO_OUTPUT the
# result, which write_routed.tcl writes as every other stage does.
if {![info exists ::env(ECO_INPUT)] || ![info exists ::env(ECO_OUTPUT)]} {
    error "ECO_INPUT and ECO_OUTPUT must be set"
}
set eco_input $::env(ECO_INPUT)
set result $::env(ECO_OUTPUT)
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 3.0}]
set hold_floor [expr {[info exists ::env(VT_HOLD_FLOOR)] ? $::env(VT_HOLD_FLOOR) : 5.0}]
set vt_limit [expr {[info exists ::env(SLVT_SHARE)] ? $::env(SLVT_SHARE) : 0.275}]
set max_swaps 400

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner] [sram_libs]] {
        read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}
read_db $out/$eco_input.odb
foreach corner {slow fast} {
    read_spef -corner $corner $out/$eco_input.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
set_dont_use $dont_use_cells

proc corner_worst {corner side} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    if {$path eq ""} {
        error "no $side path at the $corner corner"
    }
    return [get_property $path slack]
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [corner_worst $corner max] [corner_worst $corner min]]
    }
}

# worst hold slack over an instance's output pins
proc inst_hold {inst} {
    set worst 1e9
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set slack [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

report_slack before
remove_fillers

set swaps {}
set undone 0
set tried [dict create]
set port_paths [dict create]
for {set pass 0} {[llength $swaps] < $max_swaps} {incr pass} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
            -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property [get_property $path startpoint] full_name]
        set end [get_property [get_property $path endpoint] full_name]
        if {[string first / $start] < 0 || [string first / $end] < 0} {
            dict set port_paths $end 1
            continue
        }
        lappend candidates $path
    }
    if {![llength $candidates]} break
    set done 0
    foreach path $candidates {
        # the slowest cell of the path that may still be swapped
        set best ""
        set best_delay -1
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set iterm [sta::sta_to_db_pin $pin]
                set delay [expr {$arrival - $previous}]
                if {$iterm eq "" || $iterm eq "NULL"} {
                    set previous $arrival
                    continue
                }
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                set master [[$inst getMaster] getName]
                if {$delay > $best_delay && ![dict exists $tried $inst_name] && [regexp {_ASAP7_75t_(R|L)$} $master]
                        && ![on_clock $inst]} {
                    set faster [regsub {_(R|L)$} $master _SL]
                    if {[[ord::get_db] findMaster $faster] ne "NULL" && [same_layout $master $faster]} {
                        set best [list $inst $master $faster]
                        set best_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        if {$best eq ""} continue
        lassign $best inst master faster
        set name [$inst getName]
        dict set tried $name 1
        set hold_before [inst_hold $inst]
        replace_cell $name $faster
        set hold_after [inst_hold $inst]
        if {$hold_after < $hold_floor && $hold_after < $hold_before} {
            replace_cell $name $master
            incr undone
            puts [format "undone %s %s: hold %.1f ps after, %.1f before" $name $faster $hold_after $hold_before]
        } else {
            lappend swaps [list $name $master $faster]
            puts [format "swap %s %s to %s, %.1f ps on the path" $name $master $faster $best_delay]
        }
        set done 1
        # a path is timed again after each swap
        break
    }
    if {!$done} break
    if {[slvt_fraction] > $vt_limit} {
        error [format "SLVT share %.2f%% over %.2f%% after %d swaps" [expr {100 * [slvt_fraction]}] \
            [expr {100 * $vt_limit}] [llength $swaps]]
    }
}
puts [format "vt swaps: %d kept, %d undone for hold, %d port endpoints within the margin left alone, SLVT share %.2f%%" \
    [llength $swaps] $undone [dict size $port_paths] [expr {100 * [slvt_fraction]}]]
report_slack swapped

# Router markers that the round before left (ECO_VT_MARKERS = 1). Its
# detailed route keeps them through every pass; the engine's second round
# kept one M4 short, where a via of net11354 beside the south corr buffer
# reached into the macro's obstruction, for 60 passes. The marker nets'
# wires are destroyed and the nets routed again around all the others,
# which cleared that short (0 markers, 14 minutes). Supply nets are left as
# they are. Without ECO_VT_MARKERS the markers stay and the report of the
# round before is copied.
set reroute_markers [expr {[info exists ::env(ECO_VT_MARKERS)] && $::env(ECO_VT_MARKERS)}]
set drc_in $out/${eco_input}_route_drc.rpt
if {![file exists $drc_in]} {
    error "no router report $drc_in from the round before"
}
set report [open $drc_in]
set marker_nets {}
set markers_in 0
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers_in
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
            if {$name ni $marker_nets} {
                lappend marker_nets $name
            }
        }
    }
}
close $report
set drc_report $out/${result}_route_drc.rpt
set rerouted 0
foreach name [expr {$reroute_markers ? $marker_nets : {}}] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "marker net $name of $drc_in is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "router markers of the round before: $markers_in, signal nets routed again: $rerouted"
if {$rerouted} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $drc_report -verbose 1
    set markers 0
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    puts "router violations: $markers"
} else {
    file copy -force $drc_in $drc_report
    puts "router violations: $markers_in (no net routed again)"
}

source flow/write_routed.tcl
