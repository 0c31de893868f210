# The threshold-voltage stage (flow/eco_vt.tcl) with a retry for pins that
# the detailed router finds without an access point.
#
# The stage routes again only the nets of the round's router markers. The
# router then stopped in its first pass with DRT-1231 on a net that neither
# the round nor the stage had touched, on the top's database ("Pin
# u_dispatch/word_count\[2\]_reg/SI does not have access point") and on
# the engine's ("Pin u_decision/queued\[0\]_reg/SI"). Both levels' stages,
# and the saturation ECO's, run through this script. Here each such
# error destroys that pin's net's wires as well, so that the router routes
# it from its guide, and the route runs again, at most eight times. Any other
# error, a pin that is not found, or a pin without a routed net stops the
# stage.

rename detailed_route eco_vt_detailed_route
proc detailed_route {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {uplevel 1 [list eco_vt_detailed_route {*}$args]} message options]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $text -> name] || $attempt > 8} {
            return -options $options $message
        }
        set split [string last / $name]
        set inst_name [string range $name 0 [expr {$split - 1}]]
        set term_name [string range $name [expr {$split + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "pin $name without access point: instance not found"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            error "pin $name without access point: no routed net on it"
        }
        set net [$iterm getNet]
        puts "pin $name without access point: wires of [$net getName] destroyed, route $attempt again"
        odb::dbWire_destroy [$net getWire]
    }
}

source flow/eco_vt.tcl
