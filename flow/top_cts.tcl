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
read_db $out/8_dpl.odb

# routed engine
# The top is placed against the engine's abstract from its placement. The
# routing stages need the routed engine's own abstract (pins of legal M3
# width, M1, M2 and M4 clear along the pin edge), so it is read into a
# library of its own and every engine takes its master from there. The cell
# keeps its name, so the Liberty views and the netlist still match.
set engine_lef [lsearch -inline -glob $extra_lefs *pucch_engine.lef]
ord::read_lef_cmd $engine_lef pucch_engine_routed "" 0 1
set routed_engine [[[ord::get_db] findLib pucch_engine_routed] findMaster pucch_engine]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pucch_engine" && ![$inst swapMaster $routed_engine]} {
        error "[$inst getName]: $engine_lef does not have the pins of the placed engine"
    }
}
puts "engines on the abstract of $engine_lef"
# The placement abstract's library is dropped, so that the database holds one
# master named pucch_engine: sign-off's macros check compares the abstract
# found by that name with the engine's layout.
foreach lib [[ord::get_db] getLibs] {
    if {$lib ne [$routed_engine getLib] && [$lib findMaster pucch_engine] ne "NULL"} {
        puts "dropped the placement abstract's library [$lib getName]"
        odb::dbLib_destroy $lib
    }
}

read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# engine insertion delay, ps by corner
set engine_insertion {}
set insertion_file [open $::env(ENGINE_INSERTION)]
foreach line [split [read $insertion_file] \n] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
        continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "$::env(ENGINE_INSERTION): expected 'CORNER PS', read '$line'"
    }
    dict set engine_insertion {*}$line
}
close $insertion_file
foreach corner {slow typical fast} {
    if {![dict exists $engine_insertion $corner]} {
        error "$::env(ENGINE_INSERTION): no insertion delay for $corner"
    }
}
puts "engine insertion from $::env(ENGINE_INSERTION): $engine_insertion"

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm s_axi_aclk] getNet]
set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# spine geometry
set rows [lmap row [$block getRows] { $row getBBox }]
set spine_south [tcl::mathfunc::min {*}[lmap box $rows { $box yMin }]]
set spine_north [tcl::mathfunc::max {*}[lmap box $rows { $box yMax }]]
set spine_west [tcl::mathfunc::min {*}[lmap box $rows { $box xMin }]]
set spine_east [tcl::mathfunc::max {*}[lmap box $rows { $box xMax }]]
set spine_y [expr {($spine_south + $spine_north) / 2}]

# configuration registers
# The clk registers that take data from axi_clk registers, found before the
# tree while both clocks are still ideal.
set config_pins {}
foreach path [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks clk] \
        -group_path_count 10000 -endpoint_path_count 1] {
    set term [[[sta::sta_to_db_pin [get_property $path endpoint]] getInst] findITerm CLK]
    if {$term ni $config_pins} {
        lappend config_pins $term
    }
}
puts "configuration registers: [llength $config_pins]"

# engine clock pins leave the net until the spine's tree is built
set engine_pins {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend engine_pins $term
        $term disconnect
    }
}
puts "engine clock pins: [llength $engine_pins]"

proc place_buffer {name master x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Rows exist only in the spine. A buffer that repair or the tree builder
# leaves beyond them goes to the nearest row edge before legalization.
proc onto_rows {} {
    global block spine_south spine_north
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $spine_south} {
            $inst setLocation [$box xMin] $spine_south
            incr moved
        } elseif {[$box yMax] > $spine_north} {
            $inst setLocation [$box xMin] [expr {$spine_north - [$box getDY]}]
            incr moved
        }
    }
    return $moved
}

# recursive halving by location, until a group has at most fanout points
# within span on either side
proc split_groups {points fanout span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $fanout && max($dx, $dy) <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
        [split_groups [lrange $sorted $half end] $fanout $span]]
}

# clock gate clones
# Each passing-bus station has one gate for its 512 data registers, spread
# over a third of the spine. A clone of the gate next to each group of
# sixteen registers within 15 um drives them directly, so that the gates are
# leaves of the tree like its buffers. The gate itself keeps the first group
# and moves to it.
set gate_fanout 16
set gate_span [expr {15 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster $gate_master
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach term [$gated_net getITerms] {
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            lappend sinks [list $x $y $term]
        }
    }
    set gate ""
    foreach group [split_groups $sinks $gate_fanout $gate_span] {
        if {$gate eq ""} {
            set gate $inst
        } else {
            set name [$inst getName]_clone_$clones
            set gate [odb::dbInst_create $block $gate_master $name]
            set net [new_clock_net ${name}_gclk]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $net
            foreach point $group {
                set term [lindex $point 2]
                $term disconnect
                $term connect $net
            }
            incr clones
        }
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $gate setPlacementStatus PLACED
    }
}
puts "clock gate clones: $clones"
detailed_placement
estimate_parasitics -placement

# The clones' enable and scan-enable nets span a third of the spine. scan_en
# is left free while they are repaired, since repair passes over nets that
# the case analysis holds constant, and the shift mode drives it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
puts "cells moved onto the rows: [onto_rows]"
detailed_placement

# spine taps
# The spine is cut into equal lengths, each with a tap net that takes the
# clock pins in its length. The tree builder then makes a local tree below
# each tap, and the taps are fed by a binary trunk of equal branches.
set tap_count 16
set tap_pitch [expr {($spine_east - $spine_west) / double($tap_count)}]
set tap_nets {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    lappend tap_nets [new_clock_net clock_tap_$tap]
}

# port taps
# An input port's hold counts from the registers' mean arrival with the
# early derate against its capture register's late one, about 10% of the
# tree (90 ps at the slow corner), and no common path is credited. The
# registers that capture the west inputs (the passing bus and the RE port)
# hang on port taps of their own, fed beside their spine tap and clocked
# port_lead earlier than the spine taps. The clocks check allows port
# registers 5% of the period (40.7 ps) from the mean. With a lead of 36 ps
# the port registers stood 23.6 to 41.1 ps ahead of the mean at the slow
# corner on placement estimates (the tail on two gate clones of the west
# station), so the lead is 28 ps.
set port_lead 28.0
set port_capture {}
set port_tight {}
set candidates {}
foreach path [find_timing_paths -from [get_ports {pass_in_* re_*}] -group_path_count 100000 \
        -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set candidates [$inst getName] $pin
    }
}
# A register whose setup is tight with ideal clocks (re_ready behind the RE
# port's logic) stays on its spine tap. The slack is read once the paths
# are listed, since a new query frees them.
dict for {name pin} $candidates {
    set slack [get_property $pin slack_max]
    if {$slack > $port_lead + 30.0} {
        dict set port_capture $name 1
    } else {
        dict set port_tight $name $slack
    }
}
puts "port capture registers left on the spine taps for their setup slack: [dict size $port_tight]"
proc port_sink {term} {
    global port_capture
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        return [dict exists $port_capture [$inst getName]]
    }
    if {![string match ICG* $master]} {
        return 0
    }
    set registers 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {![dict exists $port_capture [[$load getInst] getName]]} {
            return 0
        }
        incr registers
    }
    return [expr {$registers > 0}]
}
set port_nets {}
set port_sinks 0
foreach term [$clock_net getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    lassign [$term getAvgXY] found x y
    set tap [expr {min($tap_count - 1, max(0, int(($x - $spine_west) / $tap_pitch)))}]
    set net [lindex $tap_nets $tap]
    if {[port_sink $term]} {
        if {![dict exists $port_nets $tap]} {
            dict set port_nets $tap [new_clock_net clock_tap_${tap}_port]
        }
        set net [dict get $port_nets $tap]
        incr port_sinks
    }
    $term disconnect
    $term connect $net
}
# A tap whose sinks all capture ports is a port tap itself.
set whole_port_taps {}
dict for {tap net} $port_nets {
    set regular [lindex $tap_nets $tap]
    if {![llength [$regular getITerms]]} {
        foreach term [$net getITerms] {
            $term disconnect
            $term connect $regular
        }
        odb::dbNet_destroy $net
        dict set port_nets $tap $regular
        lappend whole_port_taps $tap
    }
}
puts "port capture registers: [dict size $port_capture], port tap sinks: $port_sinks, port taps:\
    [dict keys $port_nets], of which whole taps: $whole_port_taps"

# binary trunk
# Every node stands midway between the two halves of its leaves, so the
# branches of one level have equal lengths. A branch longer than
# max_branch gets a repeater at its middle.
set max_branch [expr {100 * [$block getDbUnitsPerMicron]}]
proc trunk {name leaves input} {
    global tree_master spine_y max_branch
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 0 }]] / double([llength $leaves])}]
    if {[llength $leaves] == 1} {
        place_buffer $name $tree_master $x $spine_y $input [lindex $leaves 0 1]
        return
    }
    set output [new_clock_net $name]
    place_buffer $name $tree_master $x $spine_y $input $output
    set half [expr {[llength $leaves] / 2}]
    foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] side {0 1} {
        set child [expr {[tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 0 }]] / double([llength $part])}]
        set feed $output
        if {abs($child - $x) > $max_branch} {
            set feed [new_clock_net ${name}_${side}_repeat]
            place_buffer ${name}_${side}_repeat $tree_master [expr {($x + $child) / 2}] $spine_y $output $feed
        }
        trunk ${name}_$side $part $feed
    }
}

# clock root
# The port's wire runs north from the die edge to the spine. One buffer at
# the spine's south edge drives the engine branch and the spine trunk, so
# both share the port's wire and slew.
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [new_clock_net clock_root]
place_buffer clock_root $tree_master $port_x $spine_south $clock_net $root_net

set leaves {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    lappend leaves [list [expr {$spine_west + ($tap + 0.5) * $tap_pitch}] [lindex $tap_nets $tap]]
}
trunk clock_trunk $leaves $root_net
set trunk_root [$block findInst clock_trunk]

# Each port tap's buffer stands beside its spine tap's and shares its input.
dict for {tap net} $port_nets {
    if {$tap in $whole_port_taps} {
        continue
    }
    set leaf [[[lindex $tap_nets $tap] getFirstOutput] getInst]
    lassign [$leaf getLocation] x y
    place_buffer [$net getName] $tree_master $x $y [[$leaf findITerm A] getNet] $net
}

# engine branch
# The engines' pins stand in four columns, one engine north and one south of
# the spine in each. Each column gets one buffer between its two pins, and
# the columns are fed by the same kind of trunk straight from the root.
set columns {}
foreach term $engine_pins {
    lassign [$term getAvgXY] found x y
    dict lappend columns [expr {round($x / 1000.0)}] $term
}
set leaves {}
foreach key [lsort -integer [dict keys $columns]] {
    set net [new_clock_net engine_clock_column_[llength $leaves]]
    set x 0
    foreach term [dict get $columns $key] {
        lassign [$term getAvgXY] found px py
        incr x $px
        $term connect $net
    }
    lappend leaves [list [expr {$x / [llength [dict get $columns $key]]}] $net]
}
trunk engine_clock $leaves $root_net
puts "spine taps $tap_count, engine columns [llength $leaves]"

# local trees below the taps, and the axi_clk tree
clock_tree_synthesis \
    -clk_nets [concat [lsort -unique [lmap net [concat $tap_nets [dict values $port_nets]] { $net getName }]] \
        [$axi_net getName]] \
    -buf_list BUFx12f_ASAP7_75t_R \
    -root_buf BUFx12f_ASAP7_75t_R \
    -sink_clustering_enable \
    -apply_ndr none
puts "cells moved onto the rows: [onto_rows]"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers behind a net, through buffers and gates
proc tree_registers {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend found $term
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# mean slow-corner arrival, ps
proc mean_arrival {terms} {
    set total 0.0
    foreach term $terms {
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $terms]}]
}

# delay elements
# A buffer ahead of a tree's top buffer adds 20 to 40 ps at the slow corner,
# in steps of a few ps from one size to the next. Each size is measured once
# ahead of a tap, and a gap is then closed by BUFx4 stages and the one or
# two sizes whose delays sum closest to the rest.
proc insert_delay {name term master} {
    global block
    set inst [$term getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [new_clock_net $name]
    [$buffer findITerm A] connect [$term getNet]
    [$buffer findITerm Y] connect $net
    $term disconnect
    $term connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc close_gap {name term gap} {
    global element_delay
    set coarse BUFx4_ASAP7_75t_R
    set longest [tcl::mathfunc::max {*}[dict values $element_delay]]
    set need [{*}$gap]
    set chain {}
    while {$need > 2 * $longest && [llength $chain] < 40} {
        lappend chain [insert_delay ${name}_[llength $chain] $term $coarse]
        estimate_parasitics -placement
        set need [{*}$gap]
    }
    set best [list [expr {abs($need)}]]
    dict for {first delay} $element_delay {
        if {abs($need - $delay) < [lindex $best 0]} {
            set best [list [expr {abs($need - $delay)}] $first]
        }
        dict for {second other} $element_delay {
            if {abs($need - $delay - $other) < [lindex $best 0]} {
                set best [list [expr {abs($need - $delay - $other)}] $first $second]
            }
        }
    }
    foreach master [lrange $best 1 end] {
        lappend chain [insert_delay ${name}_[llength $chain] $term $master]
    }
    estimate_parasitics -placement
    return [list [llength $chain] [{*}$gap]]
}

# taps
set tap_registers {}
set tap_means {}
foreach net $tap_nets {
    set registers [tree_registers $net]
    lappend tap_registers $registers
    lappend tap_means [expr {[llength $registers] ? [mean_arrival $registers] : 0.0}]
}
puts "tap means before balancing: [lmap mean $tap_means { format %.0f $mean }]"

set probe_tap 0
foreach mean $tap_means index [lsearch -all $tap_means *] {
    if {$mean > [lindex $tap_means $probe_tap]} {
        set probe_tap $index
    }
}
set probe_registers [lindex $tap_registers $probe_tap]
set probe_term [[[[lindex $tap_nets $probe_tap] getFirstOutput] getInst] findITerm A]
set base [mean_arrival $probe_registers]
set probe [insert_delay delay_probe $probe_term BUFx4_ASAP7_75t_R]
set element_delay {}
foreach size {2 3 4 5 6f 8 10 12f 16f 24} {
    $probe swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
    estimate_parasitics -placement
    dict set element_delay BUFx${size}_ASAP7_75t_R [expr {[mean_arrival $probe_registers] - $base}]
}
set probe_net [[$probe findITerm Y] getNet]
set feed [[$probe findITerm A] getNet]
$probe_term disconnect
odb::dbInst_destroy $probe
odb::dbNet_destroy $probe_net
$probe_term connect $feed
estimate_parasitics -placement
puts "delay elements, ps: [dict map {master delay} $element_delay { format %.1f $delay }]"

# gated and free branches of each tap
# The tree builder hangs the gates of a tap on a branch of their own and
# balances it against the register branch only coarsely, 20 to 60 ps apart.
# The earlier branches get delay until every branch of the tap is clocked at
# the mean time of the latest.
proc tap_gap {registers target} {
    return [expr {$target - [mean_arrival $registers]}]
}
foreach net [lsort -unique [concat $tap_nets [dict values $port_nets]]] {
    set branches {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set registers [tree_registers [[$inst findITerm Y] getNet]]
        if {[llength $registers]} {
            lappend branches [list [mean_arrival $registers] $term $registers]
        }
    }
    if {[llength $branches] < 2} {
        continue
    }
    set branches [lsort -real -decreasing -index 0 $branches]
    set latest [lindex $branches 0 0]
    foreach branch [lrange $branches 1 end] {
        lassign $branch mean term registers
        set name [[$term getInst] getName]_delay
        lassign [close_gap $name $term [list tap_gap $registers $latest]] count left
        puts [format "%s: branch of %d registers %.1f ps early, %d delay buffers, %.1f ps left" \
            [$net getName] [llength $registers] [expr {$latest - $mean}] $count $left]
    }
}
set tap_means [lmap registers $tap_registers {
    expr {[llength $registers] ? [mean_arrival $registers] : 0.0}
}]

# Every tap gets at least one element, so that the latest one can be trimmed
# as finely as the rest.
# The port taps must reach port_lead ahead of that target with an element
# of their own, so the target stands at least that far after the latest
# port tap.
set target [expr {[tcl::mathfunc::max {*}$tap_means] + [tcl::mathfunc::min {*}[dict values $element_delay]]}]
dict for {tap net} $port_nets {
    set target [expr {max($target, [mean_arrival [tree_registers $net]] + $port_lead \
        + [tcl::mathfunc::min {*}[dict values $element_delay]])}]
}
puts [format "tap target %.1f ps" $target]
foreach net $tap_nets registers $tap_registers tap [lsearch -all $tap_nets *] {
    if {![llength $registers] || $tap in $whole_port_taps} {
        continue
    }
    set tap_buffer [[$net getFirstOutput] getInst]
    lassign [close_gap [$net getName]_delay [$tap_buffer findITerm A] [list tap_gap $registers $target]] count left
    puts [format "%s: %d registers, %d delay buffers, %.1f ps left" [$net getName] [llength $registers] $count $left]
}
set port_registers {}
dict for {tap net} $port_nets {
    set registers [tree_registers $net]
    lassign [close_gap [$net getName]_delay [[[$net getFirstOutput] getInst] findITerm A] \
        [list tap_gap $registers [expr {$target - $port_lead}]]] count left
    puts [format "%s: %d registers, %d delay buffers, %.1f ps left" [$net getName] [llength $registers] $count $left]
    lappend port_registers {*}$registers
}
set spine_registers [lsort -unique [concat {*}$tap_registers $port_registers]]
puts [format "port registers %.1f ps, spine registers %.1f ps" [mean_arrival $port_registers] \
    [mean_arrival $spine_registers]]
puts "tap means after balancing: [lmap registers $tap_registers {
    expr {[llength $registers] ? [format %.0f [mean_arrival $registers]] : "-"}
}]"

# engines early by their own insertion delay
# The spine's registers must be clocked the engine's insertion delay after
# its clk pin, so that the engine's registers and the spine's are clocked
# together. Delay goes ahead of the spine trunk until that holds at the slow
# corner.
set slow_insertion [dict get $engine_insertion slow]
proc engine_gap {} {
    global engine_pins spine_registers slow_insertion
    return [expr {[mean_arrival $engine_pins] + $slow_insertion - [mean_arrival $spine_registers]}]
}
lassign [close_gap spine_clock_delay [$trunk_root findITerm A] engine_gap] count left
puts [format "spine delay buffers %d, engine pins %.1f ps, spine registers %.1f ps, lead %.1f ps for %.1f" \
    $count [mean_arrival $engine_pins] [mean_arrival $spine_registers] \
    [expr {[mean_arrival $spine_registers] - [mean_arrival $engine_pins]}] $slow_insertion]

# axi_clk matched to clk at the configuration registers
set axi_registers [tree_registers $axi_net]
proc axi_gap {} {
    global config_pins axi_registers
    return [expr {[mean_arrival $config_pins] - [mean_arrival $axi_registers]}]
}
foreach term [$axi_net getITerms] {
    if {[$term isInputSignal]} {
        set axi_root [$term getInst]
    }
}
lassign [close_gap axi_clock_delay [$axi_root findITerm A] axi_gap] count left
puts [format "axi delay buffers %d, axi registers %.1f ps, configuration registers %.1f ps" \
    $count [mean_arrival $axi_registers] [mean_arrival $config_pins]]

puts "cells moved onto the rows: [onto_rows]"
detailed_placement
estimate_parasitics -placement

# The port budgets count from the registers' mean arrival once the tree
# exists, so the constraints are read again with the clock propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/9_cts_tree.odb

# setup, then hold at both corners
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0
set after_setup [llength [$block getInsts]]
# An input port's hold counts its budget from the registers' mean arrival
# without common-path credit, so a register beside its pin needs about the
# derates' spread of the tree (130 ps at the slow corner) of delay. The
# west station, fenced beside the passing bus's pins, needs that on each of
# its 513 inputs: 10% of the cells (1,988 buffers) left -15.8 ps.
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "setup repair cells: [expr {$after_setup - $before}], hold buffers: $hold_buffers"

# The west station's hold buffers pile up at the west end of the spine, and
# 196 of them found no site within the default 27 um (500 sites).
puts "cells moved onto the rows: [onto_rows]"
detailed_placement -max_displacement {150 30}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "engine pins %.1f ps, spine registers %.1f ps, axi registers %.1f ps, configuration registers %.1f ps" \
    [mean_arrival $engine_pins] [mean_arrival $spine_registers] [mean_arrival $axi_registers] [mean_arrival $config_pins]]
save_stage 9_cts
