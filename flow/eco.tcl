source flow/common.tcl
if {[info exists ::env(BUILD_DIR)]} {
    set out $::env(BUILD_DIR)
}

proc env_or {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# A repair round reads a routed database and its extraction (ECO_INPUT) and
# writes the repaired one (ECO_OUTPUT). The first round starts from the
# routed database, the second from the first round's result, so that it
# repairs on the parasitics of the wires that the first round routed.
set eco_input [env_or ECO_INPUT routed]
set eco_round [env_or ECO_ROUND 1]
set result [env_or ECO_OUTPUT final]

# level settings of this stage (flow/LEVEL/eco.tcl)
level_hook eco

# wires destroyed ahead of the detailed route: all, or every signal net's
# and those of changed clock nets (ECO_REROUTE, else the level's
# eco_reroute)
set reroute [env_or ECO_REROUTE [expr {[info exists eco_reroute] ? $eco_reroute : "all"}]]
if {$reroute ni {all signal}} {
    error "ECO_REROUTE must be all or signal, not $reroute"
}

set step_start [clock seconds]
proc step_done {name} {
    global step_start
    puts "eco step $name: [expr {[clock seconds] - $step_start}] s"
    set step_start [clock seconds]
}

# Worst slack, total negative slack and failing endpoints of each corner,
# over every path group (the top has one for each clock)
proc report_corner_slack {label} {
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
            set failing [find_timing_paths -path_delay $side -scenes $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            set count 0
            foreach path $failing {
                set slack [get_property $path slack]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr count
                }
            }
            puts [format "slack %s %s %s: worst %.1f ps, total %.1f ps, %d endpoints" \
                $label $corner $check $worst $total $count]
        }
    }
}

proc physical_only {inst} {
    regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]
}

# Connections of every signal net, as instance pins and ports
proc net_connections {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Threshold-voltage flavours of a cell share its layout, so a swap between
# them needs neither legalization nor new wires.
proc same_layout {master_name other_name} {
    global layout_cache
    set key [list $master_name $other_name]
    if {![info exists layout_cache($key)]} {
        set shapes {}
        foreach name $key {
            set master [[ord::get_db] findMaster $name]
            set pins [list [$master getWidth] [$master getHeight]]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            lappend shapes [lsort $pins]
        }
        set layout_cache($key) [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
    }
    return $layout_cache($key)
}

proc instance_states {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[physical_only $inst]} continue
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# both corners, the routed database and its extracted parasitics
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
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# the layer adjustments of the level's global route stage
# (eco_layer_adjustments, pairs of layer range and share), so that a
# global route here sees the capacity that the stage saw
if {![info exists eco_layer_adjustments]} {
    set eco_layer_adjustments [list [join $signal_layers -] 0.25]
}
foreach {layers share} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
step_done load

report_corner_slack before
report_tns
step_done report_before

remove_fillers
set states_before [instance_states]
set connections_before [net_connections]
step_done record

# A functional change (ECO_PATCH) is made once the starting state is
# recorded, so that its cells count as new and its nets as changed.
if {[info exists ::env(ECO_PATCH)]} {
    source $::env(ECO_PATCH)
    step_done patch
}

# In the first round, repair runs inside an incremental global route, so
# that every net it changes is rerouted and timed on its new route. The
# estimate from the global route makes that the resizer's source of
# parasitics, and the SPEF read again puts the extracted values back on
# every net until it changes. The guides that a repaired database keeps
# do not serve a second incremental route (RSZ-0074, a route that reaches
# one pin of two), so a later round estimates changed nets from placement
# and routes them globally once the cells are placed.
if {![info exists eco_parasitics]} {
    set eco_parasitics [expr {$eco_input eq "routed" ? "global_routing" : "placement"}]
}
if {$eco_parasitics eq "global_routing"} {
    global_route -start_incremental
}
estimate_parasitics -$eco_parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $out/$eco_input.spef
}
step_done global_route_start

# Leaf balance on extracted parasitics (levels that set eco_clock_balance)
# The clock stage balances the engine's tree on placement estimates. Once
# routed, upper tree nets that cross an SRAM detour round it, since only M5,
# the vertical layer, runs over the macros: clknet_5_23__leaf_clk took
# 197.8 um for a span of 86.3 um, and the engine's routed skew was 165 ps at
# the slow corner against 50 ps estimated. Early groups are delayed again
# here from the extracted arrivals. The parasitics of each round are the
# global route's for new nets and the extraction for every net it has.
# The balance estimates the parasitics from the global route in each round,
# so for its rounds each estimate is followed by the extraction again.
if {[info exists eco_clock_balance] && $eco_clock_balance} {
    source flow/clock_balance.tcl
    rename estimate_parasitics eco_estimate_parasitics
    proc estimate_parasitics {args} {
        eco_estimate_parasitics {*}$args
        foreach corner {slow fast} {
            read_spef -corner $corner $::out/$::eco_input.spef
        }
    }
    set clock_root [[[ord::get_db_block] findBTerm clk] getNet]
    set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set delay_prefix [expr {$eco_round == 1 ? "clock_route_delay" : "clock_route_delay_round$eco_round"}]
    puts "clock delay buffers on extracted parasitics: [clock_balance_leaves $clock_root $delay_master \
        $delay_prefix 30.0 0.9 5.0 4 $eco_parasitics]"
    rename estimate_parasitics {}
    rename eco_estimate_parasitics estimate_parasitics
    # The balance's edits leave the estimator a list of changed nets that an
    # estimate from the global route keeps and repair then refuses (EST-0104);
    # an estimate from placement clears it before the usual parasitics.
    estimate_parasitics -placement
    estimate_parasitics -$eco_parasitics
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$eco_input.spef
    }
    report_corner_slack balanced
    step_done clock_balance
}

# Balance of a level's own (levels that define eco_level_balance)
if {[llength [info procs ::eco_level_balance]]} {
    puts "level balance cells: [eco_level_balance]"
    estimate_parasitics -placement
    estimate_parasitics -$eco_parasitics
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$eco_input.spef
    }
    report_corner_slack level_balanced
    step_done level_balance
}

# The functional SDC holds scan_en low by case analysis, which leaves its
# nets without a transition, so the slew repair would not see the scan
# enable trees. The hold is lifted for this repair alone.
set held_ports [get_ports -quiet scan_en]
if {[llength $held_ports]} {
    unset_case_analysis $held_ports
}
repair_design -slew_margin 20 -cap_margin 20
if {[llength $held_ports]} {
    set_case_analysis 0 $held_ports
}
step_done repair_design

# The margins cover the change from a global route to the detailed route on
# the repaired nets, and for hold also the few picoseconds that flat timing
# of the top loses inside an engine. Setup repair works on the worst path
# alone and then swaps threshold voltages over every failing endpoint,
# because each move is rerouted at once and a full pass over the failing
# endpoints would take hours.
# A level may repair a share of the failing endpoints (eco_repair_tns, in
# percent) where its nets are few enough.
set repair_tns [expr {[info exists eco_repair_tns] ? $eco_repair_tns : 0}]
repair_timing -setup -setup_margin 10 -repair_tns $repair_tns
step_done repair_setup

repair_timing -hold -hold_margin 10
step_done repair_hold

# SLVT share
# Setup repair swaps cells to SLVT without regard to the specification's
# bar of 28% of cells (Vt mix). Cells are swapped back to the LVT flavour
# of the same layout, those with the most setup slack first, in rounds,
# until the share is under the bar less a margin for the later stages.
# A cell is taken only while its worst setup slack at the slow corner
# exceeds its own LVT penalty with room to spare, and timing is updated
# between rounds, so a path shared by several swapped cells is seen again.
# The corner slack after it is read from path searches: report_worst_slack
# read -682 ps after these swaps where no path was under -106 ps.
proc vt_counts {} {
    set total 0
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[physical_only $inst] || [string match DECAP* $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name]} continue
        incr total
        if {[string match *_ASAP7_75t_SL $name]} {
            lappend slvt $inst
        }
    }
    return [list $total $slvt]
}

proc inst_setup_slack {inst} {
    set worst 1e9
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# clock network cells keep their flavour, and cells without a setup path
# (an infinite slack) are left alone
proc inst_on_clock {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set vt_limit [expr {[info exists ::env(SLVT_SHARE)] ? $::env(SLVT_SHARE) : 0.275}]
set vt_margin 60.0
for {set round 0} {$round < 8} {incr round} {
    lassign [vt_counts] total slvt
    set excess [expr {[llength $slvt] - int($vt_limit * $total)}]
    puts [format "slvt round %d: %d of %d cells (%.2f%%), %d over" $round [llength $slvt] $total \
        [expr {100.0 * [llength $slvt] / $total}] $excess]
    if {$excess <= 0} break
    set ranked {}
    foreach inst $slvt {
        set slack [inst_setup_slack $inst]
        if {$slack > $vt_margin && $slack < 1e5 && ![inst_on_clock $inst]} {
            lappend ranked [list $slack $inst]
        }
    }
    set batch [expr {max($excess / 2, min($excess, 200))}]
    set taken 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$taken >= $batch} break
        set inst [lindex $entry 1]
        set name [[$inst getMaster] getName]
        set master [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
        if {$master eq "NULL" || ![same_layout $name [$master getName]]} continue
        replace_cell [$inst getName] [$master getName]
        incr taken
    }
    puts "slvt round $round: $taken cells back to LVT of [llength $ranked] with over $vt_margin ps"
    if {!$taken} break
}
step_done slvt_share

report_corner_slack repaired
step_done report_repaired

# Only new and resized cells may move, so every other cell is locked for
# legalization and released after it.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $states_before $name]} continue
    if {[same_layout [lindex [dict get $states_before $name] 0] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New cells keep off the macros' edges, where the SRAMs' pins are: on the
# engine, hold repair put 34 buffers on write-data pins into an 8 by 14 um
# box at a corner of the south corr buffer SRAM, and the detailed route
# oscillated there between 50 and 737 markers. A new cell within
# macro_keep of a macro moves out to that distance; legalization then
# places it among the locked cells.
set macro_keep [ord::microns_to_dbu [expr {[info exists eco_macro_keep] ? $eco_macro_keep : 0.0}]]
set kept 0
if {$macro_keep > 0} {
    set macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $states_before [$inst getName]] || [physical_only $inst]
            || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 - $macro_keep || $x >= $x1 + $macro_keep || $y <= $y0 - $macro_keep || $y >= $y1 + $macro_keep} continue
            set moves [list [list [expr {$x - ($x0 - $macro_keep)}] [expr {$x0 - $macro_keep}] $y] \
                [list [expr {$x1 + $macro_keep - $x}] [expr {$x1 + $macro_keep}] $y] \
                [list [expr {$y - ($y0 - $macro_keep)}] $x [expr {$y0 - $macro_keep}]] \
                [list [expr {$y1 + $macro_keep - $y}] $x [expr {$y1 + $macro_keep}]]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
            $inst setLocation $x $y
            incr kept
        }
    }
}
puts "new cells moved off macro edges: $kept"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done detailed_placement

# cells added, removed and resized
set states_after [instance_states]
set added 0
set resized 0
set swapped 0
set moved_or_changed {}
dict for {name state} $states_after {
    if {![dict exists $states_before $name]} {
        incr added
        dict set moved_or_changed $name 1
        continue
    }
    set previous [dict get $states_before $name]
    if {[lindex $previous 0] ne [lindex $state 0]} {
        if {[same_layout [lindex $previous 0] [lindex $state 0]]} {
            incr swapped
        } else {
            incr resized
            dict set moved_or_changed $name 1
        }
    }
    if {[lrange $previous 1 end] ne [lrange $state 1 end]} {
        dict set moved_or_changed $name 1
    }
}
set removed [llength [lmap name [dict keys $states_before] { if {[dict exists $states_after $name]} continue; set name }]]
puts "cells: [dict size $states_before] before, [dict size $states_after] after, $added added,\
    $removed removed, $resized resized, $swapped swapped to another threshold voltage"

# The old wire of a net whose pins changed or moved no longer reaches them,
# so it is destroyed and the net is routed afresh, on the global route's
# guides. ECO_REROUTE "all" destroys every wire. "signal" keeps the wires
# of the clock nets that the round left as they were, so that the tree's
# extracted delays hold after the route. A route of the changed nets alone
# stopped on both levels at a pin of an untouched register without an
# access point (DRT-1231, a scan enable pin), and a second detailed route
# in the same session then kept 2,287 markers through 50 passes.
set connections_after [net_connections]
set changed 0
set destroyed 0
set touched_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $connections_after $name]} continue
    set touched [expr {![dict exists $connections_before $name]
        || [dict get $connections_before $name] ne [dict get $connections_after $name]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved_or_changed [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    incr changed $touched
    if {$touched} {
        dict set touched_nets $name 1
    }
    set wire [$net getWire]
    if {($touched || $reroute eq "all" || [$net getSigType] ne "CLOCK") && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "nets whose pins changed or moved: $changed, wires destroyed: $destroyed"
step_done wires

# The top's full global route ends with a few overflows on M6 that the
# detailed router clears (-allow_congestion there too), so this route may
# end congested as well. Without an incremental route, only the nets that
# the round touched, and any net without a stored guide, are routed
# globally; every other net keeps the guides that the database holds from
# the route before, which the global router leaves in place for nets that
# it does not route. On the engine's second round, a fresh global route of
# every signal net (89,131 nets, ten congestion passes) took 875 s and gave
# the detailed router 21,568 markers after its first pass and 2,939 after
# its fifth, where the first round, on kept guides, had 87 after its
# fourth. On the top the router's congestion passes went on for over 25
# minutes, so they stop after ten and leave what overflows to the detailed
# router.
# A level may instead route every net globally afresh (eco_global_route
# "all", with eco_congestion_iterations passes), as its global route stage
# does. A global route given a list of nets builds its grid from those nets
# alone: on the top the 2,334 nets of the first round were routed as if the
# spine were empty, and the detailed router still had 479 markers after
# fourteen passes. An incremental route around the stored guides of the
# other nets, tried there next, was still in its maze passes after 33
# minutes (the top's full route takes 32).
if {![info exists eco_global_route]} {
    set eco_global_route [expr {$eco_parasitics eq "global_routing" ? "incremental" : "nets"}]
}
if {$eco_global_route ni {incremental nets all}} {
    error "eco_global_route must be incremental, nets or all, not $eco_global_route"
}
if {$eco_parasitics eq "global_routing"} {
    global_route -end_incremental -allow_congestion -congestion_report_file $out/${result}_congestion.rpt
} elseif {$eco_global_route eq "all"} {
    pin_access
    global_route -allow_congestion -congestion_iterations $eco_congestion_iterations -verbose \
        -congestion_report_file $out/${result}_congestion.rpt
} else {
    # The nets go to the router as database objects: set_nets_to_route
    # looks names up in the timing graph, which finds no escaped name
    # (drain_word\[102\] and every bus net), and routed none of them.
    set to_route 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[dict exists $touched_nets [$net getName]] || ([$net getWire] eq "NULL" && [llength [$net getGuides]] == 0)} {
            grt::add_net_to_route $net
            incr to_route
        }
    }
    puts "nets routed globally: $to_route"
    global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/${result}_congestion.rpt
}
# Every net that the detailed router must route needs a guide.
set unguided {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "nets without a wire or a guide before the detailed route: [llength $unguided], such as [lrange $unguided 0 9]"
}
step_done global_route_end

set drc_report $out/${result}_route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -output_maze $out/${result}_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
step_done detailed_route

# router markers left in the final report
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
}
puts "router violations: $markers"

# A failing antenna check stops the stage only once the database is written,
# so that the routed result can be read.
set antenna_report $out/${result}_antenna.rpt
set antenna_failed [catch {check_antennas -report_file $antenna_report} antenna_message]
step_done antennas

source flow/write_routed.tcl
step_done write
if {$antenna_failed} {
    error "check_antennas -report_file $antenna_report: $antenna_message"
}
