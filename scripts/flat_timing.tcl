source flow/kit.tcl
suppress_msg 1212

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set result [open $::env(FLAT_RESULT) w]
set engines [lmap index {0 1 2 3 4 5 6 7} { set name u_engine_$index }]
set start [clock seconds]

proc fail {message} {
    global result
    puts "flat timing: $message"
    puts $result "error [string map {\n { }} $message]"
    close $result
    exit 1
}

proc record {args} {
    puts $::result [join $args]
}

proc elapsed {step} {
    puts "$step: [expr {[clock seconds] - $::start}] s"
}

record session $corner $mode [expr {$top_spef eq "" ? "none" : "spef"}] $::env(FLAT_CLOCKS)
record inputs $top_netlist $engine_netlist [expr {$top_spef eq "" ? "-" : $top_spef}] \
    [expr {$engine_spef eq "" ? "-" : $engine_spef}]

# inputs
set spefs [lsearch -all -inline -not -exact [list $top_spef $engine_spef] ""]
if {[llength $spefs] == 1} {
    fail "SPEF given for one level only"
}
set libraries [concat [cell_libs $corner] [sram_libs]]
foreach path [concat [list $top_netlist $engine_netlist] $spefs $libraries] {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

# liberty of this corner only
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "Liberty $library does not load: $message"
    }
}
if {[llength [get_libs -quiet *]] != [llength $libraries]} {
    fail "[llength [get_libs -quiet *]] Liberty libraries loaded of [llength $libraries]"
}
if {[llength [get_lib_cells -quiet */pucch_engine]]} {
    fail "a Liberty view of pucch_engine is loaded"
}
elapsed liberty

# netlists, the engine linked from its own netlist
foreach netlist [list $engine_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        fail "netlist $netlist does not load: $message"
    }
}
if {[catch {link_design pucch_top} message] || !$message} {
    fail "pucch_top does not link: $message"
}

foreach engine $engines {
    set instance [sta::find_instance $engine]
    if {$instance eq "NULL"} {
        fail "$engine not found in $top_netlist"
    }
    if {[get_name [$instance cell]] ne "pucch_engine" || [$instance is_leaf]} {
        fail "$engine is not linked to the pucch_engine netlist ([get_name [$instance cell]])"
    }
}

# Taps and fillers have no Liberty view, so the linker leaves them as black
# boxes. Any other cell without a view is a link error.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set cell [get_name [$instance cell]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        lappend unlinked "[get_full_name $instance] ($cell)"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances without a Liberty or netlist view, first [lindex $unlinked 0]"
}
record cells [llength [sta::network_leaf_instances]]
elapsed link

# parasitics
# The top's SPEF goes first. Read in this order, OpenSTA joins the two
# levels' networks on the engine's output nets. On input nets it keeps the
# top's network alone, in either order, and drops the engine's stub from its
# pin to the first load.
proc load_pins {pin} {
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
    }
    $connected finish
    return $loads
}

if {[llength $spefs]} {
    if {[catch {read_spef $top_spef} message] || !$message} {
        fail "SPEF $top_spef does not load: $message"
    }
    foreach engine $engines {
        if {[catch {read_spef -path $engine $engine_spef} message] || !$message} {
            fail "SPEF $engine_spef does not load on $engine: $message"
        }
    }

    # A driver without parasitics counts only where it has a load.
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set found {}
    set unannotated {}
    set dangling 0
    set partial 0
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            lappend found $count
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [load_pins $pin] == 0} {
                incr dangling
            } else {
                lappend unannotated $name
            }
        } elseif {[regexp {^ \S+$} $line] && $section eq "partially unannotated"} {
            incr partial
        }
    }
    if {$found ne [list [expr {[llength $unannotated] + $dangling}] $partial]} {
        fail "parasitic annotation report not understood: $found"
    }
    foreach name [lrange $unannotated 0 9] {
        puts "no parasitics: $name"
    }
    record annotation [llength $unannotated] $partial $dangling
    elapsed parasitics
} else {
    puts "flat timing: no parasitics"
}
if {!$propagated} {
    puts "flat timing: ideal clocks"
}

# constraints of the mode
set ::clock_tree_built $propagated
if {[catch {read_sdc constraints/pucch_top_$mode.sdc} message]} {
    fail "constraints/pucch_top_$mode.sdc does not load: $message"
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}
elapsed constraints

# whole design
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $check path in the design"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]

    # the path objects are freed by the next search, TNS included
    set total [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    record design $check $slack $total $from $to
}
elapsed timing

# engine ports
# A port's paths are those through the leaf pins across it: the loads inside
# the engine for an input, the loads outside it for an output. Every path
# through such a load crosses the port, since its net is driven from the
# other side.
proc slack_value {pin side} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        return $slack
    }
    return INF
}

set worst_pin(setup) {}
set worst_pin(hold) {}
foreach engine $engines {
    set instance [sta::find_instance $engine]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set port_pin [$pins next]
        set port [$port_pin port_name]
        set direction [get_property $port_pin direction]
        switch -glob -- $port {
            re_* { set group re }
            pass_* { set group pass }
            rpt_* { set group rpt }
            cfg_* { set group cfg }
            scan_* { set group scan }
            clk - rst_n { set group clk/rst }
            default { set group unknown }
        }

        set loads {}
        set connected [$port_pin connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {![$pin is_load] || (![$pin is_leaf] && ![$pin is_top_level_port])} continue
            set inside [string match $engine/* [get_full_name $pin]]
            if {$inside == ($direction eq "input")} {
                lappend loads $pin
            }
        }
        $connected finish

        if {$port eq "clk"} {
            set clocks {}
            foreach pin $loads {
                foreach clock [get_property $pin clocks] {
                    if {[get_name $clock] ni $clocks} { lappend clocks [get_name $clock] }
                }
            }
            set state [expr {[llength $clocks] ? "clock:[join [lsort $clocks] ,]" : "unclocked"}]
            record port $engine $group $port $direction $state - - - -
            continue
        }
        if {![llength $loads]} {
            record port $engine $group $port $direction unloaded - - - -
            continue
        }

        set state timed
        set worst(setup) INF
        set worst(hold) INF
        set through(setup) -
        set through(hold) -
        foreach pin $loads {
            foreach {check side} {setup max hold min} {
                set slack [slack_value $pin $side]
                if {$slack eq "INF"} {
                    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                        if {$state eq "timed"} { set state constant }
                    } else {
                        set state unconstrained
                    }
                } elseif {$worst($check) eq "INF" || $slack < $worst($check)} {
                    set worst($check) $slack
                    set through($check) $pin
                }
            }
        }
        foreach check {setup hold} {
            if {$worst($check) ne "INF" && ($worst_pin($check) eq ""
                || $worst($check) < [lindex $worst_pin($check) 0])} {
                set worst_pin($check) [list $worst($check) $through($check)]
            }
        }
        record port $engine $group $port $direction $state $worst(setup) $worst(hold) \
            {*}[lmap check {setup hold} {
                expr {$through($check) eq "-" ? "-" : [get_full_name $through($check)]}
            }]
    }
    $pins finish
}
elapsed ports

# worst engine port paths in full
set paths_file [file rootname $::env(FLAT_RESULT)]_paths.rpt
set report [open $paths_file w]
close $report
foreach {check side} {setup max hold min} {
    if {$worst_pin($check) eq ""} continue
    report_checks -path_delay $side -through [lindex $worst_pin($check) 1] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}
elapsed paths

record seconds [expr {[clock seconds] - $start}]
record end
close $result
