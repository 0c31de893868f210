source flow/common.tcl
if {[info exists ::env(BUILD_DIR)]} {
    set out $::env(BUILD_DIR)
}

# both corners, macros' views in each
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner] [sram_libs]] {
        read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}
read_db $out/8_dpl.odb
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# The platform's clock wire RC (51 ohm/um) is far above the M4 and M5 that
# the clock is mostly routed on, and the tree builder sizes its buffers by it.
# No rule widens the trunk, since M2 to M5 allow only rectangles of a few
# fixed widths (0.024 um, then 0.12 um on M4), and double-width wires left
# over a hundred markers that the router could not clear.
set_wire_rc -clock -layer M4

# SRAM clock pins leave the net until the register tree is built
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend sram_pins [$inst getName] $term
        $term disconnect
    }
}
puts "sram clock pins: [llength [concat {*}[dict values $sram_pins]]] on [dict size $sram_pins] macros"

# recursive halving by location, for clock-gate clones and scan enable buffers
proc split_groups {points fanout {span 1e12}} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= 1 || ([llength $points] <= $fanout && $width + $height <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
        [split_groups [lrange $sorted $half end] $fanout $span]]
}

# clock gate clones
# Each gate drives up to a few hundred registers across its unit. A clone of
# the gate next to each group of up to sixteen registers, within 16 um
# (half perimeter), drives them directly, so that the gates are leaves of the
# main tree like its buffers.
set gate_fanout 16
set gate_span [ord::microns_to_dbu 16.0]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set clones 0
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    list [[$inst getMaster] getName] $inst
}] ICG*]
foreach gate $gates {
    set inst [lindex $gate 1]
    $inst swapMaster $gate_master
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach term [$gated_net getITerms] {
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            lappend sinks [list $x $y $term]
        }
    }
    set groups [split_groups $sinks $gate_fanout $gate_span]
    set x 0
    set y 0
    foreach point [lindex $groups 0] {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
    foreach group [lrange $groups 1 end] {
        set name [$inst getName]_clone_$clones
        set clone [odb::dbInst_create $block $gate_master $name]
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach point $group {
            lassign $point px py term
            incr x $px
            incr y $py
            $term disconnect
            $term connect $net
        }
        $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "clock gate clones: $clones"

# enable trees
# The clones of a gate share its enable net, which now spans the whole unit.
# Each such net gets a tree of buffers by location, as repair_design would
# string them in a chain.
proc buffer_tree {net terms fanout span master prefix} {
    set block [ord::get_db_block]
    set points {}
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        lappend points [list $x $y $term]
    }
    set count 0
    while {[llength $points] > $fanout} {
        set next {}
        foreach group [split_groups $points $fanout $span] {
            set buffer [odb::dbInst_create $block $master ${prefix}_$count]
            set child [odb::dbNet_create $block ${prefix}_net_$count]
            set x 0
            set y 0
            foreach point $group {
                lassign $point px py term
                incr x $px
                incr y $py
                $term disconnect
                $term connect $child
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            [$buffer findITerm Y] connect $child
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr count
        }
        set points $next
        set span [expr {$span * 2}]
    }
    return $count
}

set enable_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set enable_buffers 0
set enable_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend enable_nets [[$inst findITerm ENA] getNet] [$inst findITerm ENA]
    }
}
set index 0
dict for {net terms} $enable_nets {
    if {[llength $terms] > 8} {
        incr enable_buffers [buffer_tree $net $terms 8 [ord::microns_to_dbu 30.0] $enable_master gate_enable_$index]
    }
    incr index
}
puts "enable tree buffers: $enable_buffers"
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# The tree is built on the clock port's net alone, so the gates are its
# leaves and get no subtree of their own, and gates and free registers are
# balanced as sinks of one tree (no separate branch for cells with insertion
# delay). Registers behind a gate are then later by the gate's delay. The
# tree carries no non-default rule, since repair_timing after it can stop
# with ODB-0445 on rule nets.
clock_tree_synthesis \
    -clk_nets [$clock_net getName] \
    -buf_list BUFx12f_ASAP7_75t_R \
    -root_buf BUFx12f_ASAP7_75t_R \
    -sink_clustering_enable \
    -no_insertion_delay \
    -repair_clock_nets \
    -apply_ndr none

source flow/clock_balance.tcl
clock_relocate_tree $clock_net
detailed_placement
estimate_parasitics -placement

# leaf balance
# Gated registers trailed free ones by about 65 ps once routed, the gate's
# own delay and its longer feed. Each tree buffer's group is brought to a
# common target by delay buffers ahead of it.
puts "clock gate feed buffers: [clock_split_mixed $clock_net clock_gate_feed]"
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "clock delay buffers: [clock_balance_leaves $clock_net $delay_master clock_delay]"
detailed_placement
estimate_parasitics -placement

# register tree nets, none behind a clock gate or to a dummy load
proc tree_nets {root} {
    set found [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set child [[$inst findITerm Y] getNet]
                if {$child ne "NULL"} {
                    lappend found $child
                    lappend pending $child
                }
            }
        }
    }
    return $found
}

proc term_pin {term} {
    return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc term_arrival {term} {
    return [get_property [term_pin $term] arrival_max_rise]
}

proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set total [expr {$total + [term_arrival [$inst findITerm CLK]]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc term_distance {first second} {
    lassign [$first getAvgXY] found x1 y1
    lassign [$second getAvgXY] found x2 y2
    return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# SRAM branch
# Each SRAM gets a buffer of its own, fed from the register tree at the
# point that brings its clock 30 ps ahead of the registers' mean. That
# covers the macros' input hold without buffers at their crowded pin edges.
# The buffer stands at the driver of the net it taps, so that its wire
# loads no upper net of the tree (placed at the SRAM, it clocked every
# register below that net up to 280 ps late once routed). A repeater at the
# SRAM takes the long wire, which alone gave the SRAM 465 ps of slew.
set lead 30.0
set register_mean [mean_register_arrival]
set target [expr {$register_mean - $lead}]
puts [format "register mean %.1f ps, sram target %.1f ps" $register_mean $target]
set candidates [lrange [tree_nets $clock_net] 1 end]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
dict for {name terms} $sram_pins {
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set repeater [odb::dbInst_create $block $buffer_master sram_clock_repeater_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    set feed [odb::dbNet_create $block sram_clock_feed_$index]
    $net setSigType CLOCK
    $feed setSigType CLOCK
    [$repeater findITerm Y] connect $net
    [$repeater findITerm A] connect $feed
    [$buffer findITerm Y] connect $feed
    foreach term $terms {
        $term connect $net
    }
    lassign [[lindex $terms 0] getAvgXY] found x y
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]

    # Arrival is taken as the driver's plus a fixed offset and a wire term.
    # The offset starts at a guess and is corrected from each trial.
    set offset 40.0
    set best {}
    set tried {}
    for {set trial 0} {$trial < 4} {incr trial} {
        set choice {}
        foreach candidate $candidates {
            if {$candidate in $tried} {
                continue
            }
            set driver [net_driver $candidate]
            set base [expr {[term_arrival $driver] + 0.4 * [term_distance $driver [lindex $terms 0]]}]
            set miss [expr {abs($base + $offset - $target)}]
            if {![llength $choice] || $miss < [lindex $choice 0]} {
                set choice [list $miss $candidate $base]
            }
        }
        lassign $choice miss candidate base
        lappend tried $candidate
        lassign [[net_driver $candidate] getAvgXY] found x y
        $buffer setLocation $x $y
        $input connect $candidate
        estimate_parasitics -placement
        set arrival [term_arrival [lindex $terms 0]]
        $input disconnect
        if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $candidate $arrival]
        }
        if {abs($arrival - $target) < 5.0} {
            break
        }
        set offset [expr {$arrival - $base}]
    }
    lassign $best candidate arrival
    lassign [[net_driver $candidate] getAvgXY] found x y
    $buffer setLocation $x $y
    $input connect $candidate
    puts [format "%s: from %s at %.1f ps" $name [$candidate getName] $arrival]
    incr index
}

detailed_placement
estimate_parasitics -placement

# The port budgets count from the registers' mean arrival once the tree
# exists, so the constraints are read again with the clock propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# scan enable after the tree
# The SE pins of the clock gates and their clones leave the scan enable tree
# of the flops for a buffer tree of their own from the port, built by
# location. The tree's buffers are then sized for the SE pins' setup
# against the propagated clock.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_pins [$inst findITerm SE]
    }
}
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index [buffer_tree $scan_enable $gate_pins 8 [ord::microns_to_dbu 30.0] $strong_buffer scan_en_gate]
puts "clock gate enables: [llength $gate_pins] pins on $index buffers"

set pending [list $scan_enable]
set tree_buffers 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $strong_buffer
            incr tree_buffers
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "scan enable buffers sized up: $tree_buffers"

# The tops of both scan enable trees hung on the port net, which spans the
# engine, so the port's driver alone gave their inputs up to 0.71 ns of
# slew once routed. Each tree now takes a buffer of its own at the port.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_loads [dict create gate {} flop {}]
foreach term [$scan_enable getITerms] {
    if {[$term isInputSignal]} {
        dict lappend port_loads [expr {[string match scan_en_gate_* [[$term getInst] getName]] ? "gate" : "flop"}] $term
    }
}
dict for {kind terms} $port_loads {
    if {![llength $terms]} {
        continue
    }
    set buffer [odb::dbInst_create $block $strong_buffer scan_en_port_$kind]
    set net [odb::dbNet_create $block scan_en_port_${kind}_net]
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    puts "scan enable port buffer for the $kind tree: [llength $terms] loads"
}

detailed_placement
estimate_parasitics -placement
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/9_cts_tree.odb

# setup, then hold at both corners
# Setup repair works on the worst paths only, since at this size a pass over
# every violating endpoint does not end in useful time.
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0 -repair_tns 0
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "setup repair cells: [expr {$after_setup - $before}], hold buffers: $hold_buffers"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_cts
