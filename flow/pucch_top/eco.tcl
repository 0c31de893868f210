# repair stage settings of the top (flow/eco.tcl)

# The top's own cells are few (about 20,000), so setup repair works through
# every failing endpoint rather than the worst path alone. Inside an
# incremental global route that repair stopped on a rebuffered net
# (GRT-0013), so both rounds estimate changed nets from placement, and once
# the cells are placed every net is routed globally afresh, with the
# settings of the top's global route stage (flow/top_global_route.tcl).
set eco_repair_tns 100
set eco_parasitics placement
set eco_global_route all
set eco_congestion_iterations 20
set eco_layer_adjustments {M2-M5 0.20 M6-M7 0.10}

# Detailed route of a round
# The first round's wires serve only the extraction that the second round
# repairs on, and the second round routes every signal net again. The first
# round's detailed route therefore ends after the router's iteration 14, as
# the detailed route stage's does (flow/top_detail_route.tcl); the second
# ends after iteration 52, and the last stage routes the nets of its
# markers again.
set eco_route_end_iteration [expr {$eco_round == 1 ? 14 : 52}]
if {[info commands stock_detailed_route] eq ""} {
    rename detailed_route stock_detailed_route
    proc detailed_route {args} {
        stock_detailed_route {*}$args -droute_end_iter $::eco_route_end_iteration
    }
}

# A full global route of the top takes the clock nets on detours, which the
# global route stage mends by routing them alone. The repair rounds keep the
# guides and wires of the clock nets that they leave as they were.
set eco_reroute signal

# Engine clock lead on extracted parasitics
# The clock stage drives each engine's clk pin ahead of the spine's
# registers by the engine's insertion delay, on placement estimates. Once
# routed, the lead of the top built on the final engine was 497.7 to
# 500.4 ps at the slow corner for an insertion of 475.1 ps (266.1 to 268.0
# for 259.9 at the fast corner). The engines' report outputs then missed
# hold at the report stages, and the spine's reset and configuration paths
# into the engines missed setup. Delay buffers go ahead of the engines'
# trunk (engine_clock) while the lead at the slow corner exceeds the
# insertion by more than half the last buffer's delay.
proc eco_level_balance {} {
    set block [ord::get_db_block]
    set insertion {}
    set file [open $::env(ENGINE_INSERTION)]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} {
            dict set insertion {*}$line
        }
    }
    close $file
    if {![dict exists $insertion slow]} {
        error "$::env(ENGINE_INSERTION): no insertion delay for the slow corner"
    }
    set target [dict get $insertion slow]

    set engine_pins {}
    set spine_pins {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "pucch_engine"} {
            lappend engine_pins [get_pins [$inst getName]/clk]
        }
    }
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend spine_pins $pin
        }
    }
    if {[llength $engine_pins] != 8 || ![llength $spine_pins]} {
        error "engine lead: [llength $engine_pins] engine clk pins, [llength $spine_pins] spine registers"
    }
    proc mean_slow_arrival {pins} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        return [expr {$total / [llength $pins]}]
    }
    proc lead {engine_pins spine_pins} {
        expr {[mean_slow_arrival $spine_pins] - [mean_slow_arrival $engine_pins]}
    }

    set trunk [$block findInst engine_clock]
    if {$trunk eq "NULL"} {
        error "engine lead: no engine_clock trunk buffer"
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set lead [lead $engine_pins $spine_pins]
    puts [format "engine lead before: %.1f ps for an insertion of %.1f ps" $lead $target]
    set step 20.0
    set added 0
    while {$lead - $target > $step / 2 && $added < 4} {
        set input [$trunk findITerm A]
        set feed [$input getNet]
        set name engine_clock_lead_$added
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$trunk getLocation]
        $buffer setPlacementStatus PLACED
        incr added
        estimate_parasitics -$::eco_parasitics
        foreach corner {slow fast} {
            read_spef -corner $corner $::out/$::eco_input.spef
        }
        set previous $lead
        set lead [lead $engine_pins $spine_pins]
        set step [expr {max($previous - $lead, 5.0)}]
        puts [format "engine lead after %d buffers: %.1f ps (%.1f ps a buffer)" $added $lead $step]
    }
    return $added
}
