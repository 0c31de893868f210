# Top's detailed route: flow/detail_route.tcl with the router's passes ended
# after its iteration 14, the 15th pass (-droute_end_iter 14). Each repair
# round routes every signal net again, so this stage's wires serve only the
# extraction on which the first round repairs. On the views of the engine
# of commit b0d6522 at a global placement density of 0.6 (THREADS=8), the
# router's iterations 0 to 13 took about 63 minutes and left 100 markers,
# and iterations 14 and 15, its first on guide tiles, ran on one thread for
# 31.7 and 20.7 minutes and left 95. At a density of 0.45 its iterations 13
# and 14 were on guide tiles and took 1.6 and 1.4 minutes, and the route
# ended with 22 markers. The last stage routes the nets of the markers left
# after the second round again.
set route_end_iteration 14
rename detailed_route stock_detailed_route
proc detailed_route {args} {
    stock_detailed_route {*}$args -droute_end_iter $::route_end_iteration
}
source flow/detail_route.tcl
