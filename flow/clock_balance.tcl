# Leaf balancing of a built clock tree
#
# A group is one tree buffer with the registers that it clocks, directly or
# through clock gates, or an SRAM branch buffer with its macro pins, which
# aim a fixed lead ahead of the registers. Groups that come early are
# delayed by buffers ahead of their driver. Nothing is made faster, so the
# target is a high percentile of the group means rather than the latest.

proc clock_sink_registers {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [[$inst getMaster] isBlock]} {
            lappend found $term
        } elseif {[string match ICG* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend found {*}[clock_sink_registers $gated]
            }
        }
    }
    return $found
}

proc clock_tree_buffers {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set child [[$inst findITerm Y] getNet]
                if {$child ne "NULL"} {
                    lappend found $inst
                    lappend pending $child
                }
            }
        }
    }
    return $found
}

# A tree buffer that drives clock gates and registers side by side gets a
# twin on the same input for the gates, so the two kinds balance apart.
proc clock_split_mixed {root prefix} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [clock_tree_buffers $root] {
        set output [[$inst findITerm Y] getNet]
        set gates {}
        set registers 0
        foreach term [$output getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set master [[$term getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                lappend gates $term
            } elseif {[string match SDF* [$master getName]]} {
                incr registers
            }
        }
        if {![llength $gates] || !$registers} {
            continue
        }
        set twin [odb::dbInst_create $block [$inst getMaster] ${prefix}_$count]
        set net [odb::dbNet_create $block ${prefix}_${count}_net]
        $net setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm Y] connect $net
        foreach term $gates {
            $term disconnect
            $term connect $net
        }
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus PLACED
        incr count
    }
    return $count
}

proc clock_pin_arrival {term} {
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# groups as {driver sinks offset}: registers aim at the target, SRAM pins
# at the target less their lead
proc clock_groups {root sram_lead} {
    set groups {}
    foreach inst [clock_tree_buffers $root] {
        set output [[$inst findITerm Y] getNet]
        set sinks [clock_sink_registers $output]
        set direct 0
        foreach term [$output getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isInputSignal] && ([string match SDF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock])} {
                set direct 1
            }
        }
        if {!$direct || ![llength $sinks]} {
            continue
        }
        set offset 0.0
        if {[[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
            set offset $sram_lead
        }
        lappend groups [list $inst $sinks $offset]
    }
    return $groups
}

proc clock_group_mean {group} {
    set total 0.0
    foreach term [lindex $group 1] {
        set total [expr {$total + [clock_pin_arrival $term]}]
    }
    return [expr {$total / [llength [lindex $group 1]] + [lindex $group 2]}]
}

proc clock_delay_chain {driver count master prefix index} {
    set block [ord::get_db_block]
    set input [$driver findITerm A]
    for {set step 0} {$step < $count} {incr step} {
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set middle [odb::dbNet_create $block ${prefix}_${index}_net]
        $middle setSigType CLOCK
        $input disconnect
        $input connect $middle
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $middle
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        incr index
    }
    return $index
}

# The target is set once, from the first timing. Each round chains as many
# buffers ahead of an early group as its gap needs at the delay that the
# last round measured for one buffer.
proc clock_balance_leaves {root master prefix {sram_lead 0.0} {percentile 0.9} {tolerance 5.0} {rounds 4} {parasitics placement}} {
    set added 0
    set step 20.0
    set target ""
    set previous {}
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -$parasitics
        set groups [clock_groups $root $sram_lead]
        set means [dict create]
        foreach group $groups {
            dict set means [[lindex $group 0] getName] [clock_group_mean $group]
        }
        set sorted [lsort -real [dict values $means]]
        if {$target eq ""} {
            set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
        }
        set gains {}
        dict for {name count} $previous {
            lappend gains [expr {([dict get $means $name] - [dict get $previous_means $name]) / $count}]
        }
        if {[llength $gains]} {
            set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
            set step [expr {max($step, 5.0)}]
        }
        set previous {}
        set previous_means $means
        foreach group $groups {
            set driver [lindex $group 0]
            set gap [expr {$target - [dict get $means [$driver getName]]}]
            if {$gap <= $tolerance} {
                continue
            }
            set count [expr {max(1, int($gap / $step + 0.5))}]
            set added [clock_delay_chain $driver $count $master $prefix $added]
            dict set previous [$driver getName] $count
        }
        puts [format "leaf balance round %d: %d groups, means %.1f to %.1f ps, target %.1f ps, %.1f ps a buffer, %d delayed" \
            $round [llength $groups] [lindex $sorted 0] [lindex $sorted end] $target $step [dict size $previous]]
        if {![dict size $previous]} {
            break
        }
    }
    return $added
}

# Tree buffer placement
# The tree builder places each buffer above the leaves at a branch point of
# its H-tree. Where that point falls on an SRAM, legalization moves the
# buffer to the SRAM's far edge: in the engine, four fifth-level buffers
# stood 50 to 77 um from their leaves, whose nets then carried over 60 fF,
# and they stacked into the engine's worst supply-drop spot. Each buffer
# that drives other tree buffers moves to the centroid of the pins that it
# drives, deepest first, so that a parent sees its children where they end
# up; a point inside a macro is moved out to the macro's nearest edge.
proc clock_point_outside_macros {x y margin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc clock_relocate_tree {root {threshold 5.0}} {
    set depth [dict create]
    set order {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set child [[$inst findITerm Y] getNet]
                if {$child ne "NULL"} {
                    lappend order [list $inst $level]
                    lappend pending [list $child [expr {$level + 1}]]
                }
            }
        }
    }
    set margin [ord::microns_to_dbu 1.0]
    set moved 0
    set worst 0.0
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        set inst [lindex $entry 0]
        set output [[$inst findITerm Y] getNet]
        set x 0
        set y 0
        set count 0
        set buffers 0
        foreach term [$output getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
                incr buffers
            }
            lassign [$term getAvgXY] found px py
            incr x $px
            incr y $py
            incr count
        }
        if {!$count || !$buffers} {
            continue
        }
        lassign [clock_point_outside_macros [expr {$x / $count}] [expr {$y / $count}] $margin] x y
        lassign [$inst getLocation] ix iy
        set distance [ord::dbu_to_microns [expr {abs($ix - $x) + abs($iy - $y)}]]
        if {$distance <= $threshold} {
            continue
        }
        set worst [expr {max($worst, $distance)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts [format "tree buffers moved to their sinks: %d, farthest %.1f um" $moved $worst]
    return $moved
}
