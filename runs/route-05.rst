.. ===========================================================================
.. route-05.rst : azimuth CORDICs mapped alone, setup met placed
.. ===========================================================================

================================================
Run route-05: Azimuth CORDICs Mapped Alone
================================================

1. Cause
========

Global routing of run route-04 left 14 endpoints failing setup, all in
step 2 of the azimuth CORDIC of lens 1.  The worst path runs from
``g_step[1].x_q[3]`` through 24 cells of carry logic (OR, OA and MAJ
gates, 916 ps from the launching clock pin) to ``g_step[2].g_next.y_q[21]``::

   351.2  clock network delay (propagated), launch
   1267.1 data arrival time
   304.3  clock network delay (propagated), capture
   -38.3  slack (VIOLATED)

The paths that leave step 2 have no slack to give either
(``g_step[3].x_q[21]`` +0.1 ps), so the capture clock cannot be moved
later.  The cause is the one found for the bilinear filters on run
route-04: inside the flat block ABC relaxes the adder to the block's
slowest path.

2. Fix
======

The azimuth CORDICs of both lenses are mapped as modules of their own
beside the filters (commit f471d2a).  Keeping all four vectoring CORDICs
gave 151,804 logic cells, over the ceiling of 150,000, so the axis
CORDICs stay flat:

.. table:: Logic cells by what is mapped alone

   =======================================  ============
   Mapped alone                             logic cells
   =======================================  ============
   Bilinear filters (run route-04)          149,147
   Filters and azimuth CORDICs (route-05)   149,888
   Filters and all four vectoring CORDICs   151,804
   =======================================  ============

A change folding each step's carry-in into its adder was also tried on
the CORDIC alone (Yosys generic gates, before ABC): the longest path went
from 34 to 32 levels and the cells from 4,679 to 4,690, so it was not
pursued.

3. Results
==========

The run used route-04's flow otherwise, on 6 threads beside route-04's
detailed route.  Placement figures are the placement stage's own
(``worst slack max`` after its repair, ideal clocks); run route-04's
``timing_report.tcl`` gave -7.1 ps on its placed database:

.. table:: Route-04 and route-05 up to global routing, SS

   ===================================  =======================  =======================
   Figure                               route-04                 route-05
   ===================================  =======================  =======================
   Logic cells                          149,147                  149,888
   Setup before the placement repair    -123.2 ps (1,020 ep.)    -119.5 ps (893 ep.)
   Setup after the placement repair     -3.2 ps                  +8.0 ps
   Tree insertion (FLW-0937)            321.5 / 355.4 / 395.7    291.0 / 346.0 / 371.0
   Register skew (FLW-0937)             74.2 ps                  80.0 ps
   Clock gate clones                    2,604                    2,775
   Hold buffers after the tree          2,003 + 31               1,829 + 10
   Setup after the tree                 -15.4 ps                 -8.4 ps
   Hold after the tree                  +1.9 ps                  +1.8 ps
   Global route overflow                0                        0
   Global route wire length             1,311,887 um             1,315,210 um
   Setup at global route                -38.3 ps (14 ep.)        -31.8 ps (52 ep.)
   Setup TNS at global route            -319.0 ps                -280.7 ps
   Hold at global route                 -0.9 ps                  +0.9 ps
   ===================================  =======================  =======================

Placed setup is met.  At global route the 52 failing endpoints lie in the
rotation CORDICs (18), the axis CORDICs (16), the azimuth CORDICs (5),
the seam unit (4), the gain and blend unit (3), the direction generator
(3), the tag stages (2) and the fetch unit (1).  On route-04 the
extracted routed layout missed setup by 20.7 ps less than its global
route, so route-05 may come near -11 ps once routed; that was not run.

4. Not run
==========

Detailed routing needs the whole machine (46.6 GB on route-04), and the
session's one routing slot went to route-04's ECO and sign-off, so
route-05 stops at global route.  Its register skew (80.0 ps) and
insertion (371.0 ps) still miss the plan's 40 ps and 300 ps.
