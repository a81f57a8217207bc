.. ===========================================================================
.. route-05.rst : azimuth CORDICs mapped alone, routed and signed off
.. ===========================================================================

=====================================================
Run route-05: Azimuth CORDICs Mapped Alone, Routed
=====================================================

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
route; route-05 came to -12.6 ps once routed (section 4).

4. Detailed route
=================

The route ran in the worktree of commit 4023f8b with the mapping of
commit f471d2a, whose synthesis settings differ from the checkout's only
in a comment, so the synthesized netlist and every stage up to global
routing are the ones above.  Pin access ran in its own session and the
router under jemalloc on 8 threads, as on route-04:

.. table:: Main detailed route (route-05)

   ===============================  ==========================================
   Figure                           Value
   ===============================  ==========================================
   Router violations by pass        46,949 / 5,731 / 3,476 / 103 / 4 / 0
   Router time                      65 min on 8 threads
   Peak resident memory             48.5 GB (the machine used swap)
   Setup at SS, extracted           -12.6 ps, TNS -28.5 ps
   Hold at SS, extracted            -14.1 ps (functional mode)
   ===============================  ==========================================

5. ECO
======

The ECO of commit 4023f8b repairs slew and capacitance and then setup on
the extracted wires before the hold repair, and writes its database
before extraction (commit e9f5299).  The repair session printed::

   repair_design -verbose -cap_margin 10 -slew_margin 20
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 16 nets.
   repair_timing -setup -setup_margin 10 ...
       final |  0 | 10 | 0 | 0 | 40 | +0.0% |  2.496 | ... | 1 | u_map_l1.u_rotate.g_step\[2\].y_q\[20\]$_DFF_P_/D
   repair_timing -hold ...     (functional)  261 hold buffers, +5.0 ps
   repair_timing -hold ...     (shift)       -26.5 ps to +3.4 ps, one resize
   [INFO FLW-0951] 481 cells new, moved or resized, on 965 nets

The whole block was then routed again (169,439 nets; pin access 6 min,
router 64 min, 47,283 / 5,824 / 3,585 / 67 / 10 / 7 / 0 violations by
pass).  The final database holds 301,665 patch shapes (route-04's held
5), so the patch loss is cured.

.. table:: Timing around the ECO, flow extraction, SS

   =================  ==============  ==============  ==============
   Figure             Routed          ECO's estimate  Routed again
   =================  ==============  ==============  ==============
   Setup WNS          -12.6 ps        +2.5 ps         -13.9 ps
   Setup TNS          -28.5 ps        0               -40.2 ps
   Hold WNS           -14.1 ps        +5.0 ps         +3.4 ps
   =================  ==============  ==============  ==============

The setup repair did not survive the reroute.  Its ten resizes and 40
pin swaps were made on the first route's wires, and the second route
lays every net anew, which moves the worst path's delay by more than the
repair gained.  A setup repair on a routed layout only holds if the
route keeps the wires of the nets it does not touch, that is an
incremental route, which still stops on DRT-1231.  A repair by threshold
swaps alone, which keeps every wire, was tried on the final database
(``repair_timing -setup -sequence vt_swap``): it found 5 endpoints and
made no swap.  On sign-off's worst path every one of the 27 cells between
the launching and the capturing flop is already SLVT: 24 gates of OA, OR
and AO carry logic and 3 buffers, 820 ps from the launching flop's
output to the capturing flop's input.


6. Sign-off
===========

``make signoff`` (``scripts/final_checks.sh``, with ``--record``) ran on
the final database of section 5 and gave SIGNOFF FAIL.  runs/signoff.csv
is its record.

.. table:: Sign-off of route-05

   ==========  ======  =====================================================
   Item        Result  What the command printed
   ==========  ======  =====================================================
   routing     clean   failed only on "nothing fails under the pending
                       row", the row left from route-04
   drc         clean   as routing; 61,153 markers of the kit's stock-block
                       rules, which the command does not judge, in 125 of
                       621 windows
   lvs         clean   as routing
   slack       fail    setup in func mode at SS -13.9 ps on 5 of 65,584
                       endpoints, TNS -40.2 ps; hold met at SS, TT and FF
                       in both modes (worst +3.4 ps)
   electrical  fail    slew over 0.32 ns on 2 pins at SS: ``_190547_/A1``
                       0.3872 ns and ``wire36158/Y`` 0.3844 ns; TT and FF
                       pass
   23 others   pass    clocks, ir (12 VDD and 13 VSS pin shapes), power
                       76.66 mW, equiv, gatesim, mutants, crossings, rtl
                       and the rest
   ==========  ======  =====================================================

The size figures recorded: 161,184 synthesized cells, cell area
26,225 um2, wire length 1,011,500 um, die 60,420.3 um2.

Both slew pins are taken to have one cause (``_190547_/A1`` is read as
the buffer's load, from its slew; the net was not traced again).  The ECO's repair_design chose
``HB1xp67``, a hold delay cell that the flow's dont-use list bars, as a
wire buffer (``wire36158``), because flow/eco.tcl did not set that list
before the repair.  Commit fbc3144 sets it for the slew and setup
repairs and clears it for the hold repair; on route-05's routed database
the same buffer then becomes a ``BUFx2`` and the setup repair gains
4.7 ps more.  That ECO was not routed again here.

.. table:: The project's own checks on route-05's final database

   ======================  ======  ==========================================
   Check                   Result  Figure
   ======================  ======  ==========================================
   region_report           pass    longest read hop 46.60 um along the wire
                                   (whole nets 85.60 um, printed, not judged)
   keepout_check           pass    no cell and no M1 to M5 shape
   slvt_share              pass    12.09 %
   shift_exceptions_check  pass
   layout_metrics          fail    register skew 58.4 ps against 40 ps;
                                   insertion 217.5 / 254.3 / 275.9 ps,
                                   clock-pin slew 54.2 ps, macro lead
                                   28.5 ps
   check_floorplan         fail    13 clock tree buffers counted as other
                                   units' cells in the texel groups
   scan_shift              --      not read: the machine stopped before
                                   its log was read, and the log was lost
   reset_xcheck            --      as scan_shift
   ======================  ======  ==========================================

check_floorplan's failure was the check's own: the tree step puts a clock
buffer whose loads all lie in one texel group into that group.  The check
now counts such buffers apart (commit 363fb29) and passes on this
database; it fails on tests/cases/floorplan_stray_cell.tcl.  The skew is
the tree's: the branch balance of commit f157944 takes it to 26.2 ps at
global route on route-05's placement, and was not routed here.

7. Not run
==========

- The hand-off views (``make views``) were not built from this database.
- The incremental ECO route was not tried again; the ECO routed the whole
  block, which erased its own setup repair (section 5).
- The layout picture of this run was not made before the machine stopped,
  and its databases are gone, so runs/ has no picture of route-05.
