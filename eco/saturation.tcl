# Saturation select of the correlator's drain values (ECO_PATCH of flow/eco.tcl)
#
# A value whose overflow flag is set is replaced by its sign's saturated word,
# {sign, 9 x !sign}, where the sign is taken inverted from the QN of bit 20's
# register. The select is built in the polarity that the flag already has,
# AO21 bits for a high flag and OA21 bits for a low one, so that the flag's
# own driver takes two new loads and a new INVx3 drives the other eleven. The
# flag that synthesis merged into a wider gate is rebuilt by a NOR2.

proc saturation_flavour {inst} {
    if {$inst ne "NULL" && [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        return $flavour
    }
    return R
}

# The D net is the shifter output drain_select[(23 - V) * 10 + bit], maybe
# behind buffers that repair put on it.
proc saturation_source {register expected} {
    set net [[$register findITerm D] getNet]
    if {$net eq "NULL"} {
        error "saturation: [$register getName] has no D net"
    }
    set trace $net
    for {set depth 0} {$depth < 8 && [$trace getName] ne $expected} {incr depth} {
        set driver [$trace getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set trace [[[$driver getInst] findITerm A] getNet]
        if {$trace eq "NULL"} break
    }
    if {[$trace getName] ne $expected} {
        error "saturation: D of [$register getName] is [$net getName], not driven from $expected"
    }
    return $net
}

# The database keeps the design's hierarchy, so each cell goes into the
# module of the register it is placed at. A name has a single divider, as
# the registers' do, or the SPEF reader cannot find its instance.
proc saturation_cell {name type flavour place pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "saturation: no master ${type}_ASAP7_75t_$flavour"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "saturation: instance $name exists"
    }
    set inst [odb::dbInst_create $block $master $name 0 [$place getModule]]
    $inst setOrient [$place getOrient]
    $inst setLocation {*}[$place getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

proc saturation_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "saturation: net $name exists"
    }
    return [odb::dbNet_create $block $name]
}

# The patch is sourced at the global level of flow/eco.tcl, so its work is
# done inside a proc, to keep its variables off the flow's own (level, out).
proc saturation_patch {} {
    set values 24
    set block [ord::get_db_block]
    set table [file join [file dirname [file normalize [info script]]] saturation_flags.txt]

    # flag table
    set flags {}
    set file [open $table]
    foreach line [split [read $file] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line eq ""} continue
        if {![regexp {^(\d+)\s+(\S+)\s+(high|low)$} $line -> value name polarity]} {
            error "saturation: bad row '$line' in $table"
        }
        dict lappend flags $value [list $name $polarity]
    }
    close $file
    for {set value 0} {$value < $values} {incr value} {
        if {![dict exists $flags $value]} {
            error "saturation: no flag for value $value in $table"
        }
        set rows [dict get $flags $value]
        set polarities [lsort [lmap row $rows { lindex $row 1 }]]
        if {[llength $rows] > 1 && $polarities ne {high high}} {
            error "saturation: value $value has rows '$rows', only one row or two high rows are supported"
        }
        foreach row $rows {
            set net [$block findNet [lindex $row 0]]
            if {$net eq "NULL"} {
                error "saturation: flag net [lindex $row 0] of value $value is not in the database"
            }
            if {[$net getFirstOutput] eq "NULL"} {
                error "saturation: flag net [lindex $row 0] of value $value has no driver"
            }
        }
    }
    if {[dict size $flags] != $values} {
        error "saturation: $table has values [dict keys $flags]"
    }

    # drain registers
    set registers_by_index {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_correlator/drain_word\\\[(\d+)\\\]_reg$} [$inst getName] -> index]} {
            dict lappend registers_by_index $index $inst
        }
    }
    for {set index 0} {$index < 10 * $values} {incr index} {
        if {![dict exists $registers_by_index $index] || [llength [dict get $registers_by_index $index]] != 1} {
            error "saturation: drain_word\[$index\] register missing or ambiguous"
        }
    }
    if {[dict size $registers_by_index] != 10 * $values} {
        error "saturation: [dict size $registers_by_index] drain_word registers, expected [expr {10 * $values}]"
    }

    # selects, one value at a time
    set expected 0
    set added 0
    for {set value 0} {$value < $values} {incr value} {
        set prefix u_correlator/saturate_v$value
        set pair [expr {$value / 2}]
        set base [expr {20 * $pair + 10 * (1 - $value % 2)}]
        set registers [lmap bit {0 1 2 3 4 5 6 7 8 9} { dict get $registers_by_index [expr {$base + $bit}] }]
        set sources [lmap bit {0 1 2 3 4 5 6 7 8 9} {
            saturation_source [lindex $registers $bit] \
                "u_correlator/drain_select\\\[[expr {(23 - $value) * 10 + $bit}]\\\]"
        }]

        set sign_name "u_correlator/transformed\\\[[expr {(23 - $value) * 21 + 20}]\\\]_reg"
        set sign [$block findInst $sign_name]
        if {$sign eq "NULL" || [$sign findITerm QN] eq "NULL" || [[$sign findITerm QN] getNet] eq "NULL"} {
            error "saturation: sign register $sign_name or its QN net is missing"
        }
        set sign_inverted [[$sign findITerm QN] getNet]

        # Shared cells go to the register nearest the value's centre, the sign
        # bit's gate to the sign bit's register.
        set xs [lmap register $registers { lindex [$register getLocation] 0 }]
        set ys [lmap register $registers { lindex [$register getLocation] 1 }]
        set cx [expr {[tcl::mathop::+ {*}$xs] / 10.0}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / 10.0}]
        set centre [lindex [lsort -real -index 0 [lmap register $registers x $xs y $ys {
            list [expr {abs($x - $cx) + abs($y - $cy)}] $register
        }]] 0 1]
        set sign_place [lindex $registers 9]

        set rows [dict get $flags $value]
        set flag [$block findNet [lindex $rows 0 0]]
        set flavour [saturation_flavour [[$flag getFirstOutput] getInst]]
        set polarity [lindex $rows 0 1]
        if {[llength $rows] == 2} {
            set flag [saturation_net ${prefix}_no_overflow]
            incr added
            saturation_cell ${prefix}_merge NOR2x1 $flavour $centre [list \
                A [$block findNet [lindex $rows 0 0]] B [$block findNet [lindex $rows 1 0]] Y $flag]
            set polarity low
            incr expected
        }

        set other [saturation_net [expr {$polarity eq "high" ? "${prefix}_no_overflow" : "${prefix}_overflow"}]]
        set low_bits [saturation_net ${prefix}_low_bits]
        set sign_bit [saturation_net ${prefix}_sign_bit]
        incr added
        saturation_cell ${prefix}_invert INVx3 $flavour $centre [list A $flag Y $other]
        if {$polarity eq "high"} {
            incr added
            saturation_cell ${prefix}_low AND2x2 $flavour $centre [list A $flag B $sign_inverted Y $low_bits]
            incr added
            saturation_cell ${prefix}_sign NOR2x1 $flavour $sign_place [list A $other B $sign_inverted Y $sign_bit]
        } else {
            incr added
            saturation_cell ${prefix}_low OR2x2 $flavour $centre [list A $flag B $sign_inverted Y $low_bits]
            incr added
            saturation_cell ${prefix}_sign NAND2x1 $flavour $sign_place [list A $other B $sign_inverted Y $sign_bit]
        }
        incr expected 3

        foreach register $registers source $sources bit {0 1 2 3 4 5 6 7 8 9} {
            set forced [expr {$bit == 9 ? $sign_bit : $low_bits}]
            set driver [$source getFirstOutput]
            set bit_flavour [saturation_flavour [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]]
            set selected [saturation_net ${prefix}_d$bit]
            if {$polarity eq "high"} {
                incr added
                saturation_cell ${prefix}_select$bit AO21x1 $bit_flavour $register \
                    [list A1 $other A2 $source B $forced Y $selected]
            } else {
                incr added
                saturation_cell ${prefix}_select$bit OA21x2 $bit_flavour $register \
                    [list A1 $source A2 $other B $forced Y $selected]
            }
            set d [$register findITerm D]
            $d disconnect
            $d connect $selected
            incr expected
        }
    }

    # count, by the cells made and by name in the database
    set found 0
    foreach inst [$block getInsts] {
        if {[string match u_correlator/saturate_v* [$inst getName]]} {
            incr found
        }
    }
    if {$added != $expected || $found != $expected} {
        error "saturation: $added cells made and $found found, expected $expected"
    }
    puts "saturation cells added: $added"
}

saturation_patch
