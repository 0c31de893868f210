# Top's detailed route: flow/detail_route.tcl with the router's passes ended
# after pass 14 (-droute_end_iter). Each repair round routes every signal
# net again, so this stage's wires serve only the extraction on which the
# first round repairs. On the views of the engine of commit b0d6522 (THREADS=8),
# passes 1 to 14 took about 63 minutes and left 100 markers; passes 15 and
# 16, the router's first on guide tiles, ran on one thread for 31.7 and
# 20.7 minutes and left 95. On the earlier engine's views, passes 30 to 52
# held the same 5 markers beside the west pins, and pass 53 ran for over
# an hour on one thread. The last stage routes the nets of the markers
# left after the second round again.
set route_end_iteration 14
rename detailed_route stock_detailed_route
proc detailed_route {args} {
    stock_detailed_route {*}$args -droute_end_iter $::route_end_iteration
}
source flow/detail_route.tcl
