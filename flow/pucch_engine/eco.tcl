# repair stage settings of the engine (flow/eco.tcl)

# The first round balances the leaf groups on the extracted arrivals. A
# second balance on the first round's extraction raised the slow corner's
# worst setup from -55.0 to -113.7 ps before any repair, since the first
# round's repair had settled its paths on the skew that it found.
set eco_clock_balance [expr {$eco_round == 1}]
set eco_macro_keep 6.0

# the layer adjustment of the global route stage
set eco_layer_adjustments {M2-M5 0.20}

# The second round estimates from placement and so repairs every failing
# endpoint at little cost.
if {$eco_round > 1} {
    set eco_repair_tns 100
}
