.. ===========================================================================
.. release-1.2.rst : make signoff of commit 9d77896 from a clean checkout
.. ===========================================================================

==============================================================
Run release-1.2: Clean-Checkout Sign-off of the Held ECO Route
==============================================================

1. What was run
===============

A fresh clone of commit 9d77896 with an empty build folder (a link to an
empty folder under /var/cache) ran ``make signoff NUM_CORES=8`` in one
go from 04:52 on December 27: synthesis, floorplan, placement, tree,
global and detailed routing, the ECO, the final report, the GDS,
``scripts/final_checks.sh`` with the sign-off command's ``--record``, and
the project's own checks.  Nothing was run by hand between the stages, and
every stage ran on 8 threads.  As soon as the GDS was written (08:41),
``signoff run signoff/stch.toml --release -j 6`` ran on the same build
beside the final checks (its own output folder, build/signoff/release).
``make views`` was not run: both sign-off runs failed (section 4).

Commit 9d77896 differs from release 1.1 (commit c4d0b04) in the ECO's
route only: the changed nets are routed with every other net held, in a
scratch session, and their wires are copied back into the database
(``STCH_ECO_HOLD=1``, now the default; flow/eco_hold.tcl, commits 565df68
and 7da8df1).  RTL, constraints, floorplan and every stage before the
ECO's route are release 1.1's.

Beside this run, and not part of it: from 04:53 to 05:05 the final stage
and GDS of run eco-03's layout were made on 6 threads in another build
folder (``runs/eco-03.rst``, section 6); a 2-minute read of this run's
5_4_eco.odb ran at 08:36, and beside the two sign-off runs the layout
pictures were drawn and the final database was read by short scratch
scripts (section 4).  Nothing else ran from the start of the tree to the
end of the ECO.  Memory was sampled every 20 s (``free``)
through the whole run.

The figures below come from this run's stage logs (build/orfs/logs),
the router reports, build/stch/final_checks and the two sign-off reports.

2. Stages
=========

.. table:: Stages of run release-1.2 (8 threads, start 04:52)

   ================================  ===========  ======================================
   Stage                             Time         Result
   ================================  ===========  ======================================
   synthesis                         5 min        152,451 cells (netlist byte for byte
                                                  release 1.1's)
   floorplan and placement           26 min       setup +40.5 ps after the repair
   clock tree                        35 min       setup +0.1 ps, hold +5.0 ps
   global route                      26 min       no overflow, 1,247,443 um, setup +1.9
                                                  ps, hold -2.6 ps
   pin access and detailed route     67 min       0 violations (passes 0 to 5: 42,582,
                                                  5,320, 3,726, 146, 1, 0); peak 47.2 GB
   ECO (repair and held route)       61 min       setup +12.4 ps, hold +4.2 ps (the
                                                  ECO's report); no DRT-1231; 0 router
                                                  violations
   final report and GDS              8 min        GDS written at 08:41
   ================================  ===========  ======================================

From start to GDS the run took 3 hours 49 minutes (release 1.1: 4 hours
25 minutes).  The netlist, the placed and tree databases, the global
route's guides, the routed database before the ECO (5_4_routed.odb) and
the ECO's repaired database (5_4_eco.odb) are byte for byte release
1.1's, so the two releases differ from the ECO's route on.

The detailed route repeated release 1.1's exactly (the same violations in
every pass, the same routed database), this time with nothing else on the
machine.  So the run that shared release 1.1's first 7 minutes of routing
did not change it, and the route repeats at 8 threads.  Release 1.0's
route (42,362 violations in its first pass) differs from both, with the
same tool and the same route inputs as far as compared; the one
difference found is the order of two derate lines of the smaller memory
in the global route's SDC, which release 1.1 and 1.2 write alike and
release 1.0 in another order.  That fits an order in the tool that
follows memory addresses, which differ with the run's environment
(release 1.0 ran in a checkout folder of a shorter name); it was not
proven.

Memory: the detailed route peaked at 47.2 GB (the process; the router's
own figure 46.1 GB), and the machine used 46.2 GB of its 47 GB with
0.5 GB in swap (release 1.1: 46.7 GB, 1.0 GB of swap).  The ECO's held
route peaked at 38.3 GB (the router's figure; the machine 39.0 GB, no
new swap), against 47.3 GB for release 1.1's route in place.

3. ECO
======

.. table:: The ECO of run release-1.2 against release 1.1's, on the same
           repaired database

   ======================================  ====================  ====================
   Figure                                  release-1.2 (held)    release-1.1 (in
                                                                 place)
   ======================================  ====================  ====================
   setup at SS before / after the repair   -5.4 / +12.4 ps       -5.4 / +12.4 ps
   cells new, moved or resized             687 on 1,357 nets     687 on 1,357 nets
   further nets with new guides            811                   811
   kept nets cleared on purpose            1 (named by attempt   12,483 (scan flop
                                           1's router report)    pins met without a
                                                                 via near a change)
   nets routed                             2,179, then 2,180     14,662, then 14,664
   nets held as special wiring             157,015, then         none
                                           157,014
   DRT-1231 stops                          0                     1
   router violations at the end            0                     0
   kept nets that the router changed       0                     64 (all ten clock
   (FLW-0970)                                                    nets with the
                                                                 non-default rule)
   setup / hold after the route (the       +12.4 / +4.2 ps       +12.9 / +3.8 ps
   ECO's own report, func, SS / FF)
   violations by pass, attempt 1           1,129 / 109 / 43 /    23,508 / 1,684, then
                                           11 / 10 / 6 / 5 / 5,  DRT-1231
                                           then 1 to the end
   violations by pass, attempt 2           1,127 / 111 / 44 / 9  23,546 / 1,692 / 902
                                           / 5 / 4 / 4 / 0       / 27 / 2 / 2 / 0
   route sessions                          24.8 + 21.8 min       43.6 + 49.8 min
                                           (router 21.3 + 18.0)
   router peak                             38.3 GB               47.3 GB
   ======================================  ====================  ====================

Attempt 1 routed 2,179 nets with 157,015 held, on a limit of 16 passes;
its count fell to 1 by its ninth report and stayed there to its end, one
violation: a short on M2 at (63.135, 45.810) to (63.167, 45.828)
um between the held net ``_000026_`` and the ECO's net ``_026524_``.  Read
from 5_4_eco.odb: ``_026524_`` is the input of the new hold buffer
``hold18809`` (HB4xp67, at 63.126, 45.630 um), which the ECO placed
abutting the kept NOR2 ``_208504_`` (62.802 to 63.126 um), whose input A
is a pin of ``_000026_``.  The held net's wire at that pin lies where the
new buffer's input is reached, and a held wire cannot move, so the router
could not clear the short.  The session wrote the net to the retry file
and failed, as designed; attempt 2 cleared that one net and routed 2,180
nets to 0 violations.  The 2,180 wires were copied back and read back
equal op by op (FLW-0981), and FLW-0970 found 0 of the nets that kept
their wires changed.

So the ECO routed only the nets it changed, and one kept net that its
first attempt named because a new cell abuts that net's pin.  Clearing
beforehand every held net with a wire on M1 to M3 within reach of a
changed cell's pins would spare the second attempt (about 20 minutes) but
reroute more kept nets; it was not tried.

4. Sign-off
===========

``make signoff`` ran the sign-off command with ``--record`` on the final
database from 08:41 (8 threads, beside the release run), and it gave::

   FAIL  electrical   7 of 13 items passed, 1715 s
   FAIL  drc          3 of 6 items passed, 2288 s
   FAIL  routing      5 of 15 items passed, 3686 s
   SIGNOFF FAIL stch (not signed off): 25 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 25 items passed: lock, design, size, placement, structure,
grid, equiv, bench, coverage, parasitics, corners, slack, crossings,
macros, lvs, gatesim, power, ir, rtl, mutants, exceptions, clocks,
constrained, sdc and goals.
The record it wrote (runs/signoff.csv in the run's clone) was not taken
into the repository, since the run did not pass.

.. table:: The three failed items

   ===========  ===============================================================
   Item         Figure
   ===========  ===============================================================
   routing      266 violations of the command's router check on the whole
                layout: corner spacing on M3 (142), M2 (50), M4 (8) and M5
                (1), end-of-line keep-out on M4 (42), M2 (6) and M5 (3),
                end-of-line spacing on M4 (11) and M5 (1), metal spacing
                on M4 (2).  Each of the 266 lies between a net that the
                ECO routed (in 5_4_eco_route_nets.txt) and a held net;
                none between two kept nets or two routed nets.  0 opens,
                0 shorts (release 1.1: 0 violations)
   drc          56 kit-deck markers in the 125 sampled windows:
                M3.S.6 (38), M2.S.6 (14), both corner-to-corner spacing
                of 20 nm, and M4.S.2 (4); 6 of them were read from
                6_final.odb, and each lies between a wire or via of a
                routed net and a held net's wire (release 1.1: none)
   electrical   scan-enable pins of clock gates over the 320 ps slew
                limit: 3 at SS (up to 320.3 ps), 10 at TT, 22 at FF (up
                to 337.6 ps), in both modes; the worst on ``net18612``,
                the 67-pin net of the ECO's wire buffer ``wire18613``
                (release 1.1: 0 pins over, worst 296.4 ps at FF)
   ===========  ===============================================================

The router in the scratch session reported 0 violations for the same
wires.  There it sees every held net as special wiring, and 264 of the
266 failures are of rules that depend on the neighbour's shape (corners
and line ends), which it did not report against that wiring; in the main
route and in release 1.1's route in place, where both wires are the
router's own, the same check finds none.  So the held route's
representation of the kept nets, not the copying of wires back, is the
cause: the wires read back equal op by op (FLW-0981).

``net18612`` was 139.2 um long here (M2 45.4, M3 64.9, M4 21.7, M5 2.8,
M6 4.5 um) against 136.0 um in release 1.1 (M2 52.0, M3 63.7, M4 20.3
um), read from both final databases.  Why its far pins' slew rose by
about 40 ps with 3 um more wire was not found; release 1.1 left that
region 23.6 ps under the limit, and the ECO's repair does not check slew
after routing.

The other figures of the sign-off run, for comparison with release 1.1:

.. table:: Sign-off figures that passed

   ===========  ==========================================  ===================
   Item         release-1.2                                 release 1.1
   ===========  ==========================================  ===================
   setup, SS    +12.4 ps (130,792 timed endpoints)          +12.9 ps
   hold         +4.2 ps at FF (+9.1 SS, +6.8 TT)            +3.8 ps at FF
   port skew    15.3 ps on ``core_clk``                     15.1 ps
   clock slew   39.2 ps                                     39.2 ps
   power        74.77 mW                                    74.77 mW
   IR           VDD 1.48 %, VSS 1.24 %                      the same
   wire         966,931 um                                  966,499 um
   ===========  ==========================================  ===================

The release run (``signoff run signoff/stch.toml --release -j 6``,
build/signoff/release, from 08:42) failed on the same three items::

   FAIL  electrical   7 of 13 items passed, 1815 s
   FAIL  drc          3 of 6 items passed, 3400 s
   FAIL  routing      5 of 15 items passed, 3923 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL stch (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its record item compared this run's figures with release 1.1's
runs/signoff.csv and passed: the failures are in the layout's rules, not
in the recorded figures.  Release 1.2 was not made.

5. Own checks
=============

The own checks of ``scripts/final_checks.sh`` on the final database:

.. table:: The project's own checks on run release-1.2

   ======================  ======  ==========================================
   Check                   Result  Figure
   ======================  ======  ==========================================
   layout_metrics          pass    register skew 34.6 ps (limit 40 ps);
                                   insertion 245.6 / 259.9 / 280.2 ps
                                   (TT, sign-off's extraction); clock-pin
                                   slew 49.7 ps (limit 60)
   region_report           pass    longest read route 52.33 um (limit 60)
   keepout_check           pass
   slvt_share              pass    11.74 % (cap 35 %)
   shift_exceptions_check  pass
   check_floorplan         pass    starting utilization 53.0 %
   scan_shift              pass    eight chains
   reset_xcheck            pass    no unknown control output
   ======================  ======  ==========================================

``scripts/final_checks.sh`` ended with ``8 passed, 1 failed`` (the
sign-off run), and ``make signoff`` failed as a whole at 09:50, 4 hours
57 minutes after it started.

6. Comparison with the README
=============================

The README keeps release 1.1's figures: release 1.2 was not made.  From
this run it takes the held route's sign-off failure, the repeat of the
main route, and the memory figures.  Commit e3bca9d makes the route in
place the default again, so that ``make`` at the head builds release
1.1's ECO; the held route stays in the flow as ``STCH_ECO_HOLD=1``, with
the cause above as the next thing to remove: the router must see held
nets' shapes with every rule it applies to its own wires, or the routed
nets must be checked with every net as its own wiring before they are
copied back.  The layout pictures in runs/release-1.2 were drawn from
this run's 6_final.odb by ``make layout-image``.
