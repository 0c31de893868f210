# Every pin is on the south edge, on M3, in data-flow order from west to
# east: the RE port, configuration, clock, reset and scan, then the reports.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# M3 tracks lie at 0.009 um plus whole pitches of 0.036 um. Pins are one
# wire wide, since a wire onto a wider pin that is no legal M3 width leaves a
# notch, and the top's router then finds no planar access.
proc on_track {x} {
    return [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
}

proc south_pins {names from pitch} {
    set x [on_track $from]
    foreach name $names {
        place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size {0.018 0.4} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

set pitch 0.288
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set middle [expr {$width / 2}]

# RE port, west end, clear of the grid buffer in the south-west corner
south_pins [concat re_valid re_sop [bus re_data 128] re_credit] 20.0 $pitch

# configuration, clock, reset and scan in the middle
south_pins [concat [bus cfg_dtx_threshold 16] [bus cfg_corr_shift 4]] [expr {$middle - 12.0}] $pitch
south_pins {clk rst_n} $middle 1.008
south_pins [concat scan_en [bus scan_in 4] [bus scan_out 4]] [expr {$middle + 4.0}] $pitch

# reports, east end
set report_pins [concat rpt_credit rpt_valid [bus rpt_data 64]]
south_pins $report_pins [expr {$width - 2.0 - [llength $report_pins] * $pitch}] $pitch
