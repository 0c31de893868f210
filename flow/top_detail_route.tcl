# Top's detailed route: flow/detail_route.tcl with the router's passes ended
# after pass 52 (-droute_end_iter). On the top with fenced passing-bus
# stations, passes 30 to 52 held the same 5 markers beside the west pins
# (M3 and M6 spacing to the first M5 strap pair's via stacks, one M4
# short), and pass 53, the router's first on stubborn tiles, ran for over an
# hour on one thread without a change. The repair rounds route their
# changed nets again, and the last stage the nets of the markers left.
set route_end_iteration 52
rename detailed_route stock_detailed_route
proc detailed_route {args} {
    stock_detailed_route {*}$args -droute_end_iter $::route_end_iteration
}
source flow/detail_route.tcl
