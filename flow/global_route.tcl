source flow/common.tcl
if {[info exists ::env(BUILD_DIR)]} {
    set out $::env(BUILD_DIR)
}

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner] [sram_libs]] {
        read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}
read_db $out/9_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# routing resources, held to M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# With the correlator's copied selects, a share of 0.25 left 50 edges
# overflowing at the corr buffers' corners, where the lanes' wires turn to
# the pins on the macros' west edges (x 57 to 61 um, most on M4).
set_global_routing_layer_adjustment [join $signal_layers -] 0.20

pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose

# setup repair on the routed wires' parasitics, which see detours that
# placement estimates miss
# Hold is repaired after the tree and on the routed database: with the
# router's incremental updates, hold repair of some 900 endpoints made no
# progress in eight minutes here.
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 0
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ASAP7's technology LEF has no antenna rules, so this finds nothing there.
check_antennas -report_file $out/antenna.rpt

save_stage 10_grt
