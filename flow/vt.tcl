# Threshold-voltage helpers shared by the resize stage (flow/resize.tcl) and
# the threshold-voltage stage after the repair rounds (flow/eco_vt.tcl).

# share of the standard cells that are SLVT, fill, taps and decaps left out
proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name]} continue
        incr total
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

proc slvt_fraction {} {
    lassign [slvt_share] slvt total
    return [expr {double($slvt) / $total}]
}

# two masters with the same outline and pin shapes, so that one replaces
# the other without a move or a new wire
proc same_layout {a b} {
    set shapes {}
    foreach name [list $a $b] {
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
    return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

proc on_clock {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# worst setup slack over an instance's output pins, in the loaded corner
proc inst_setup {inst} {
    set worst 1e9
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set slack [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Vt mix: SLVT at most 28% of cells (the requirements' targets). Synthesis
# maps for delay over RVT, LVT and SLVT, and its SLVT share follows the
# shape of the logic: 27.9% and 31.8% for two revisions of the same lane.
# SLVT cells whose setup slack exceeds the margin go back to LVT of the same
# layout, most slack first, a batch at a time and timed again between
# batches, until the share is at most the target. Clock cells are left as
# they are.
proc cap_slvt_share {target margin batch} {
    set swapped 0
    while 1 {
        lassign [slvt_share] slvt total
        set need [expr {$slvt - int(floor($target * $total))}]
        if {$need <= 0} break
        set candidates {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_SL $master] || [on_clock $inst]} continue
            set slower [regsub {_SL$} $master _L]
            if {[[ord::get_db] findMaster $slower] eq "NULL" || ![same_layout $master $slower]} continue
            set slack [inst_setup $inst]
            if {$slack > $margin} {
                lappend candidates [list $slack [$inst getName] $slower]
            }
        }
        if {![llength $candidates]} {
            puts [format "SLVT share %.2f%%: no SLVT cell left with over %.1f ps of slack" \
                [expr {100.0 * $slvt / $total}] $margin]
            break
        }
        set count [expr {min($need, $batch)}]
        foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$count - 1}]] {
            replace_cell [lindex $candidate 1] [lindex $candidate 2]
            incr swapped
        }
        # the next batch's slacks on fresh estimates: the timing that follows
        # a batch of replace_cell alone read -156 ps where a new estimate of
        # the same database read +22.7 ps
        estimate_parasitics -placement
    }
    puts [format "SLVT cells back to LVT: %d, SLVT share %.2f%%" $swapped [expr {100 * [slvt_fraction]}]]
}
