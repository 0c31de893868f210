source flow/common.tcl
if {[info exists ::env(BUILD_DIR)]} {
    set out $::env(BUILD_DIR)
}

read_db $out/10_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route \
    -output_drc $out/route_drc.rpt \
    -output_maze $out/route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# router markers left in the final report
set markers 0
if {[file exists $out/route_drc.rpt]} {
    set report [open $out/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
}
puts "router violations: $markers"

check_antennas -report_file $out/antenna_route.rpt
save_stage 11_route
