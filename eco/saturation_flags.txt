# overflow flag of each drain value and its level on overflow; a value with
# two rows overflows when either net is at its level
0 u_correlator/_27779_ low
1 u_correlator/_27805_ low
2 u_correlator/_27828_ high
3 u_correlator/_27844_ high
3 u_correlator/_27849_ high
4 u_correlator/_27920_ low
5 u_correlator/_27945_ low
6 u_correlator/_27872_ low
7 u_correlator/_27893_ low
8 u_correlator/_27622_ high
9 u_correlator/_27647_ high
10 u_correlator/_27597_ low
11 u_correlator/_27573_ low
12 u_correlator/_27674_ low
13 u_correlator/_27693_ low
14 u_correlator/_27751_ high
15 u_correlator/_27724_ high
16 u_correlator/_27520_ low
17 u_correlator/_27547_ low
18 u_correlator/_27492_ low
19 u_correlator/_27468_ low
20 u_correlator/_27414_ low
21 u_correlator/_27440_ low
22 u_correlator/_27390_ low
23 u_correlator/_27354_ low
