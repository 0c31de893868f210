Top drc: the grid's via stacks from M5 to M8
============================================

The first drc run of sign-off on a routed top, and the change to the top's
grid that followed. The drc run judged the routed top of
:doc:`top_routed` (flow of commit f1867ab, engine of commit e3df552); the
change is in ``flow/pucch_top/pdn.tcl``, checked first on the grid stage
and then routed in :doc:`top_final_engine`.

Sign-off's drc
--------------

``signoff run signoff/pucch_top.toml -D stage=routed --only drc -j 6``:
the deck ran on 578 of the die's 2,888 windows (a draw, as the command
does at this size) in 4,272 s.

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 4272 s
         fail rule/M6.W.2: 3152 of 'Max. vertical width of M6 : 640nm' at (356.70, 182.52) in pucch_top, (362.10, 182.52) in pucch_top, (356.89, 187.92) in pucch_top and 3149 more; stock blocks have none
         fail rule/V7.M7.EN.1: 765 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (362.29, 187.14) in pucch_top, (356.89, 187.14) in pucch_top, (351.49, 187.14) in pucch_top and 762 more; stock blocks have none
         note: the deck ran on 578 of the die's 2888 windows; --seed draws others
         note: 356625 markers lie in 15 rules that stock blocks break too, and are not judged

Cause
-----

Both rules fall on the stacks that join the spine's M5 straps (0.12 um)
and the engines' M5 straps to the M8 straps (1.6 um). The grid stage's
database of that top, read with odb at (356.9, 187.9):

.. code-block:: text

   via7_8_120_1600_21_1_78_78   M7 -0.016 -0.796 0.016 0.796, V7 cuts up to +-0.796
   VDD M6 356.865 187.152 356.919 188.688     (1.536 um tall)
   via6_7_120_1600_20_1_78_78   M6 -0.027 -0.757 0.027 0.757, M7 -0.016 -0.768 0.016 0.768

pdngen fills the whole M5 by M8 crossing with a column of 20 or 21 cuts.
The M6 piece is then 1.536 um tall on a horizontal layer whose pieces may
be 0.64 um at most, and the kit's M8_M7 via rule gives M7 no enclosure,
so the end cuts of V7 have none in either direction.

Change
------

Both connections from M5 to M8 (the spine's grid and the engines' macro
grid) take ``-max_rows 7``. The stack then holds seven rows of cuts:
M6 0.522 um tall, and the M6 to M7 via's M7 (enclosure 11 nm in y by its
rule) reaches 11 nm past the V7 cuts above and below:

.. code-block:: text

   via7_8_120_1600_7_1_78_78    M7 -0.016 -0.25 0.016 0.25
   VDD M6 356.865 187.659 356.919 188.181     (0.522 um tall)
   via6_7_120_1600_7_1_78_78    M6 -0.027 -0.25 0.027 0.25, M7 -0.016 -0.261 0.016 0.261

The kit's deck (``asap7.lydrc``, run with klayout) on two clips of the
grid stage's layout, one of the spine at x 330 to 400 um, y 160 to
215 um, and one over an engine at x 100 to 160 um, y 240 to 300 um,
before and after the change:

.. code-block:: text

   before  560: M6.W.2 404, V5.M6.AUX.2 89, V7.M8.AUX.2 61, V4.M5.AUX.2 2,
                V1.W.1 1, V1.M1.EN.1 1, V2.M3.AUX.2 1, V7.W.1 1
   after    67: V5.M6.AUX.2 31, V7.M8.AUX.2 26, V4.M5.AUX.2 2, V5.W.1 2,
                V1.W.1 1, V1.M1.EN.1 1, V2.M3.AUX.2 1, V6.W.1 1, V7.W.1 1,
                V7.M7.EN.1 1

The W.1 and EN.1 markers after the change lie on cuts that the clip's
boundary leaves 18 nm (V5, V6, V7) or 3 nm (V1) wide, by their
coordinates. The AUX rules are among the 15 that stock blocks break too
and that sign-off does not judge. The clips hold the grid and the
engines' abstracts only, with no signal routing, so this is not sign-off's
drc. Sign-off's drc on the top routed with the change
(:doc:`top_final_engine`, 578 windows drawn) then passed every item.

The stacks carry seven cuts a layer instead of about twenty, so their
resistance is about three times what it was. Sign-off's ir on the top
routed with the change (:doc:`top_final_engine`) reads more drop:

.. code-block:: text

   before (top_routed)   VDD 2.80 %, 19.6 mV at (30.1, 196.8); VSS within 2.4 %
   after                 VDD 3.03 %, 21.2 mV at (24.4, 196.8); VSS 3.38 %, 23.7 mV at u_engine_0 (98.8, 284.3)

The change thus trades the two drc rules for drop, most of it in the
stacks over the engines, which carry the engines' current. The grid needs
more stacks, not taller ones: for example M8 straps narrow enough for
seven rows (about 0.6 um) at half the pitch, which doubles the stacks and
keeps the feed points symmetric about the spine. That was not tried.
