source flow/common.tcl
source flow/vt.tcl
load_stage 6_stitch

# ties next to their loads
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# a buffer at every port, so that no register drives or loads the next
# level's wire directly
buffer_ports -inputs -outputs

# electrical repair, then setup
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10

# SLVT share at most 26% from here on (flow/vt.tcl), under the requirements'
# 28% with room for the clock tree's and the repairs' choices
cap_slvt_share 0.26 60 500

# Repair buffers the wires that cross the engines to reach pins beyond the
# rows, and may leave a buffer where no row is. Each such cell is moved onto
# the nearest row edge, so legalization moves it only a short way.
if {$pins_over_macros} {
    set block [ord::get_db_block]
    set rows [lmap row [$block getRows] { $row getBBox }]
    set south [tcl::mathfunc::min {*}[lmap box $rows { $box yMin }]]
    set north [tcl::mathfunc::max {*}[lmap box $rows { $box yMax }]]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $south} {
            $inst setLocation [$box xMin] $south
            incr moved
        } elseif {[$box yMax] > $north} {
            $inst setLocation [$box xMin] [expr {$north - [$box getDY]}]
            incr moved
        }
    }
    puts "cells moved onto the rows: $moved"
}

report_worst_slack -max
report_tns
save_stage 7_resize
