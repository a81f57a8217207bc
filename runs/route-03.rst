.. ===========================================================================
.. route-03.rst : flat netlist, branch-ordered chains, branch balance
.. ===========================================================================

=====================================================
Run route-03: Flat Netlist to Global Routing
=====================================================

1. Result
=========

The RTL of commit 15f42e5 was synthesized flat, floorplanned with one
texel region per lens and the gap rows cut (commit 0b04535), placed with
scan chains ordered by clock-gate branch (1a680db), given its clock tree
with the branch balance of ``flow/cts_post.tcl`` (commit b60c0bd), and
globally routed with the routing settings of 95f29df.
All stages ran on 4 threads.  Detailed routing was not run.  Setup is at SS
and hold at SS and FF together, with placement parasitics up to the tree
and global-route parasitics after global routing.

.. table:: Figures of run route-03 against run route-01 (hierarchical netlist)

   ================================  ====================  ====================
   Figure                            route-03 (flat)       route-01 (hier.)
   ================================  ====================  ====================
   Logic cells (sign-off count)      149,152               170,564
   Cells after placement             158,508               176,552
   Setup WNS / TNS, placed           -142.4 / -9,877 ps    -5.3 / -141 ps
   Region route (region_report)      52.60 um, PASS        114.32 um
   Balance buffers, group drivers    4,681, 143            none
   Setup WNS after the tree          -40.3 ps              -5.7 ps
   Hold endpoints before repair      3,065 (-148.7 ps)     not counted
   Hold buffers, hold WNS after      7,083, -14.2 ps       15,005, -70.3 ps
   Cells, area after the tree        178,779, 26,933 um2   198,994, 28,969 um2
   Insertion at TT (layout_metrics)  464 / 508 / 581 ps    389 / 448 / 507 ps
   Register skew at TT               117.5 ps              117.6 ps
   Clock-pin slew at TT, max         360.6 ps              186.5 ps
   Global route overflow, length     0, 1,334,715 um       0, 1,422,715 um
   Setup WNS / TNS after repair      -52.5 / -2,309 ps     -6.8 / -10.5 ps
   Hold WNS after global route       -39.5 ps (no repair)  -74.3 ps
   ================================  ====================  ====================

The flat netlist passes the size check and the region report, and needs
half the hold buffers, but its logic is slower.  Setup repair after the
tree ran 28 minutes and after global routing 37 minutes, and left 1,165
endpoints failing at global route.

2. Slow paths of the flat netlist
=================================

At placement the worst paths run through the bilinear filters, from the
fraction register to a row register, through a carry chain that synthesis
mapped as a ripple of majority gates::

   Startpoint: u_bilinear_l1.in_fx[0]$_DFF_P_
   Endpoint: u_bilinear_l1.row_bottom[0][13]$_DFF_P_
     4    4.79   27.41   36.63  722.97 v _174719_/Y (MAJx2_ASAP7_75t_SL)
     2    4.76   31.82   33.30  957.87 ^ _174862_/Y (MAJx2_ASAP7_75t_SL)
                               -142.36   slack (VIOLATED)

The hierarchical netlist met this stage within 5 ps.  With the same
synthesis script, flattening lets ABC restructure across unit boundaries,
which removes 21,000 cells but lengthens these adders.  A partly flattened
netlist (modules under 1,000 NAND2 equivalents flattened, the kit's
default) gave 172,545 logic cells, more than the fully hierarchical one,
so the saving does not come from the unit boundaries.

3. Branch balance
=================

The tree builder treats the 633 clock gates as sinks of their own, groups
them four at a time up to 168 um apart, and balances each group as one
sink, so the gated branches' mean arrivals spread over 144 ps at SS on
route-01's tree.  ``flow/cts_post.tcl`` now adds BUFx2 buffers ahead of each
early clock gate, and a BUFx8 driver with buffers ahead of the registers of
each early ungated leaf net, up to the first round's latest mean::

   [INFO FLW-0945] balance round 0: 805 units, mean arrivals 444.1 to 615.2 ps, 0 buffers so far
   [INFO FLW-0945] balance round 2: 805 units, mean arrivals 605.7 to 634.5 ps, 4824 buffers so far

The means then lie within 29 ps, but register skew measured by
``layout_metrics`` is unchanged at 117.5 ps, and insertion grew by about
60 ps.  Applied to route-01's tree in a separate session, the balance
moved the hold misses before repair from 7,301 shift and 1,369 functional
endpoints (worst -98 ps, TNS -120,447 ps) to 12,123 and 1,016 (worst
-65.7 ps, TNS -114,526 ps).  More misses remain because the derate acts on
the longer clock paths below the common point.  The smaller hold repair of
this run therefore comes from the chain order, not from the balance, which
is kept for now but has not shown a gain.

The macros' taps of the seam unit lie 55 to 107 um from their clock pins,
and the worst hold endpoint before repair was a seam macro input
(``u_seam_solve.u_cost_1.u_macro/wd_in[111]``, -148.7 ps).  The clock-pin
slew of 360.6 ps is that macro's long tap wire.

4. Next
=======

The flat netlist is kept for its size and region figures.  Its setup gap
(-52.5 ps at global route) needs a faster mapping of the filter adders,
and the seam macros need taps near their pins.  Detailed routing, the hold
ECO and the sign-off run were not run on this netlist.
