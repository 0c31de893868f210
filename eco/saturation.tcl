# Saturation select of the correlator's drain values (ECO_PATCH of flow/eco.tcl)
#
# A value whose overflow flag is set is replaced by its sign's saturated word,
# {sign, 9 x !sign}, where the sign is taken inverted from the QN of bit 20's
# register. Each value's flag is built here from its registers' bits 19 to 9
# and the shift mask, as the RTL forms it: synthesis folds the 24 flags into
# corr_overflow's OR tree, and the netlist of the per-group selects has no
# net for a value's flag. The mask (bits p with p >= shift) is decoded once
# from grid_desc[3:0], the shift that the grid buffer gives the correlator.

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

# a name in the module of the instance it is placed at: that instance's
# prefix up to its last divider, then the given name
proc saturation_local_name {place name} {
    if {[regexp {^(.*)/[^/]+$} [$place getName] -> prefix]} {
        return $prefix/$name
    }
    return $name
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

    # shift mask
    set shift {}
    foreach bit {0 1 2 3} {
        set net [$block findNet "grid_desc\\\[$bit\\\]"]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            error "saturation: shift net grid_desc\[$bit\] is missing or has no driver"
        }
        lappend shift $net
    }
    # The decoder and the mask buffers stand among the drain registers.
    set tree_place [$block findInst "u_correlator/drain_word\\\[120\\\]_reg"]
    if {$tree_place eq "NULL"} {
        error "saturation: no register to place the mask at"
    }
    set added 0
    set expected 0

    # Each shift bit is driven in the grid buffer by a small gate (grid_desc[2]
    # by an AOI21x1), which already drives the shifters. With the decoder's
    # gates on the same net, the second try read 323 ps of slew there and
    # 146 ps in the decoder's first gate. A buffer beside each driver takes
    # the decoder's wire and gates off the driver's net.
    set buffered {}
    foreach bit {0 1 2 3} net $shift {
        set driver [[$net getFirstOutput] getInst]
        set tree [saturation_net u_correlator/saturate_shift$bit]
        saturation_cell [saturation_local_name $driver saturate_shift_buffer$bit] BUFx4f SL $driver \
            [list A $net Y $tree]
        lappend buffered $tree
        incr added
        incr expected
    }
    lassign $buffered s0 s1 s2 s3

    # decoder, SLVT and sized for its fanout: a and n3 drive four and seven
    # gates
    set mask_cells {
        n1 INVx2 {A s1}
        n2 INVx2 {A s2}
        n3 INVx3 {A s3}
        a NOR2x2 {A s3 B s2}
        b NOR2x1 {A s1 B s0}
        c NAND2x1 {A s1 B s0}
        d OR2x2 {A n2 B b}
        e NAND2x1 {A s2 B s1}
        f NAND3x1 {A s2 B s1 C s0}
        g AND2x2 {A n2 B b}
        h NOR2x1 {A s2 B s1}
        i AND2x2 {A n2 B c}
        m0 AND2x2 {A a B b}
        m1 AND2x2 {A a B n1}
        m2 AND2x2 {A a B c}
        m4 AND2x2 {A n3 B d}
        m5 AND2x2 {A n3 B e}
        m6 AND2x2 {A n3 B f}
        m8 OR2x2 {A n3 B g}
        m9 OR2x2 {A n3 B h}
        m10 OR2x2 {A n3 B i}
    }
    set mask_net [dict create s0 $s0 s1 $s1 s2 $s2 s3 $s3]
    foreach {name type inputs} $mask_cells {
        set output [saturation_net u_correlator/saturate_mask_$name]
        set pins {}
        foreach {pin source} $inputs {
            lappend pins $pin [dict get $mask_net $source]
        }
        lappend pins Y $output
        saturation_cell u_correlator/saturate_mask_${name}_cell $type SL $tree_place $pins
        dict set mask_net $name $output
        incr added
        incr expected
    }
    dict set mask_net m3 [dict get $mask_net a]
    dict set mask_net m7 [dict get $mask_net n3]

    # Each mask bit drives one gate of every value, over the length of the
    # correlator. Unbuffered, the first try put 30 loads on an INVx2 (216 ps)
    # and 24 on an AND2x2, since the round's estimate read them as short, and
    # setup fell to -254.7 ps once routed.
    for {set position 0} {$position < 11} {incr position} {
        set tree [saturation_net u_correlator/saturate_mask_tree$position]
        saturation_cell u_correlator/saturate_mask_buffer$position BUFx12f SL $tree_place \
            [list A [dict get $mask_net m$position] Y $tree]
        dict set mask_net m$position $tree
        incr added
        incr expected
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

        # flag: any of bits 19 to 9 differs from the sign where the mask is set
        set terms {}
        for {set position 0} {$position < 11} {incr position} {
            set bit_name "u_correlator/transformed\\\[[expr {(23 - $value) * 21 + 9 + $position}]\\\]_reg"
            set bit_register [$block findInst $bit_name]
            if {$bit_register eq "NULL" || [$bit_register findITerm QN] eq "NULL" || [[$bit_register findITerm QN] getNet] eq "NULL"} {
                error "saturation: data register $bit_name or its QN net is missing"
            }
            set differs [saturation_net ${prefix}_differs$position]
            saturation_cell ${prefix}_differs${position}_cell XOR2x1 L $bit_register \
                [list A [[$bit_register findITerm QN] getNet] B $sign_inverted Y $differs]
            incr added
            lappend terms $differs [dict get $mask_net m$position]
        }
        set groups {}
        foreach {type count} {AO222x2 3 AO222x2 3 AO222x2 3 AO22x1 2} {
            set group [saturation_net ${prefix}_group[llength $groups]]
            set pins {}
            foreach letter [lrange {A B C} 0 [expr {$count - 1}]] {
                lappend pins ${letter}1 [lindex $terms 0] ${letter}2 [lindex $terms 1]
                set terms [lrange $terms 2 end]
            }
            lappend pins Y $group
            saturation_cell ${prefix}_group[llength $groups]_cell $type L $centre $pins
            incr added
            lappend groups $group
        }
        set flag [saturation_net ${prefix}_overflow_flag]
        saturation_cell ${prefix}_flag OR4x1 L $centre [list A [lindex $groups 0] B [lindex $groups 1] \
            C [lindex $groups 2] D [lindex $groups 3] Y $flag]
        incr added
        incr expected 16
        set flavour L
        set polarity high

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
        if {[string match */saturate_* [$inst getName]] || [string match saturate_* [$inst getName]]} {
            incr found
        }
    }
    if {$added != $expected || $found != $expected} {
        error "saturation: $added cells made and $found found, expected $expected"
    }
    puts "saturation cells added: $added"
}

saturation_patch
