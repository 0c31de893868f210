source flow/common.tcl

# both corners, engine views in each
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
set block [ord::get_db_block]

# routing resources, M2 to M7
# Over the engines only M6 and M7 are free, and there the via stacks under
# every M8 strap take M6 in a band of 1.6 um every 5.4 um. M6 and M7 are
# derated less than the spine's lower layers, which carry the pin access.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

# The overflow fell from 1,199 after five congestion iterations to 13 after
# twenty and 3 after twenty-five, and each iteration after that took over
# five minutes. Global routing stops after twenty and leaves the few
# remaining overflows to the detailed router.
pin_access
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 20 \
    -congestion_report_iter_step 5 -allow_congestion -verbose

# No repair at this stage: repair_design with incremental routing had not
# finished its first pass over the 22,439 nets after ten minutes. The slack
# below is with the clock nets of the full run.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# clock nets on their own
# The congestion iterations move clock nets with the rest, and the root
# trunk net, with a pin span of 188 um, came out 740 um long. Every clock
# net is therefore routed again alone once the signals are in place, and
# its guides replace those of the full run. The clock nets take about 1% of
# the spine's horizontal track length, which the derating above leaves to
# the detailed router.
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc route_lengths {nets file} {
    report_wire_length -net [lmap net $nets { $net getName }] -global_route -file $file
    set lengths {}
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[regexp {^grt: (\S+) ([\d.]+)} $line -> name length]} {
            dict set lengths $name $length
        }
    }
    close $report
    file delete $file
    return $lengths
}

# detour of the clock nets: the five worst, and the totals
proc report_detours {nets lengths label} {
    set rows {}
    set routed 0.0
    set span 0.0
    foreach net $nets {
        set name [$net getName]
        if {![dict exists $lengths $name]} {
            continue
        }
        set length [dict get $lengths $name]
        set net_span [pin_span $net]
        set routed [expr {$routed + $length}]
        set span [expr {$span + $net_span}]
        lappend rows [list $name [expr {$length - $net_span}] $length $net_span]
    }
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 4] {
        lassign $row name extra length net_span
        puts [format "%s: %s routed %.1f um, pin span %.1f um" $label $name $length $net_span]
    }
    puts [format "%s: %d clock nets routed %.0f um for a pin span of %.0f um" $label [llength $rows] $routed $span]
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
report_detours $clock_nets [route_lengths $clock_nets $out/clock_lengths.txt] "full run"
set_nets_to_route [lmap net $clock_nets { $net getName }]
global_route -verbose
report_detours $clock_nets [route_lengths $clock_nets $out/clock_lengths.txt] "clock run"

# ASAP7's technology LEF has no antenna rules, so this finds nothing there.
check_antennas -report_file $out/antenna.rpt

save_stage 10_grt
