.. ===========================================================================
.. release-1.1.rst : make signoff of commit c4d0b04 from a clean checkout
.. ===========================================================================

=======================================================
Run release-1.1: Clean-Checkout Sign-off of Release 1.1
=======================================================

1. What was run
===============

A fresh clone of commit c4d0b04 with an empty build folder (a link to an
empty folder under /var/cache) ran ``make signoff NUM_CORES=8`` in one
go from 21:14: synthesis, floorplan, placement, tree, global and detailed
routing, the ECO, the final report, the GDS, ``scripts/final_checks.sh``
with the sign-off command's ``--record``, and the project's own checks.
Nothing was run by hand between the stages, and every stage ran on 8
threads.  Beside the last step, ``signoff run signoff/stch.toml --release
-j 6`` ran on the same build as soon as the GDS was written (its own
output folder, build/signoff/release).

Commit c4d0b04 differs from release 1.0 (commit ac0aed0) in the ECO's
route (commit 548acb0: one router call a session, nets of scan flop pins
met without a via within 8 um of a change cleared first, up to three
sessions), in CI's order, and in records and documents.  RTL,
constraints, floorplan and every stage before the ECO are release 1.0's.

Beside this run, and not part of it: the first whole-block trial of the
held ECO route (run eco-03, 6 threads, up to 38 GB) ran from 21:48 to
22:41, while this run built the tree, routed globally, ran pin access and
began its detailed route; small gcd trials ran on 2 to 4 threads; the
layout picture was drawn at 01:40.  A memory guard stopped the trial when
the machine's free memory fell under 8 GB.  Memory was sampled every 20 s
(``free``) through the whole run.

The figures below come from this run's stage logs (build/orfs/logs), the
router reports, build/stch/final_checks and the two sign-off reports.

2. Stages
=========

.. table:: Stages of run release-1.1 (8 threads, start 21:14)

   ================================  ===========  ======================================
   Stage                             Time         Result
   ================================  ===========  ======================================
   synthesis                         4 min        152,451 cells (netlist byte for byte
                                                  release 1.0's)
   floorplan and placement           18 min       setup +40.5 ps after the repair
   clock tree                        27 min       setup +0.1 ps, hold +5.0 ps
   global route                      20 min       no overflow, 1,247,443 um, setup +1.9
                                                  ps, hold -2.6 ps
   pin access and detailed route     84 min       0 violations (passes 0 to 5: 42,582,
                                                  5,320, 3,726, 146, 1, 0); peak 46.7 GB
   ECO (repair and route in place)   103 min      setup +12.9 ps, hold +3.8 ps; DRT-1231
                                                  once; 0 router violations
   final report and GDS              9 min        GDS written at 01:39
   ================================  ===========  ======================================

From start to GDS the run took 4 hours 25 minutes.  Up to global routing
every figure equals release 1.0's, and the placed and tree databases and
the global route's guides are byte for byte release 1.0's.  The detailed
route is not: its first pass ended with 42,582 violations against release
1.0's 42,362, and it ended at 0 after six passes, as release 1.0's did.
Its inputs were the same as far as they were compared (the tree database
and route.guide equal; the global route's SDC holds the same lines, two
derate lines of the smaller memory in another place).  Why the router's
first pass differs was not found; the run beside it (section 1) shared
the machine's cores (14 threads on 15) and memory during its first 7
minutes.  The routed layout before the ECO therefore differs from
release 1.0's: setup -5.4 ps before the ECO (release 1.0: -11.9 ps),
964,628 um of wire.

Memory: the detailed route peaked at 46.7 GB (the process; the router's
own figure 45.6 GB), and the machine used 46.1 GB of its 47 GB with 1.0 GB
in swap.  The ECO's route peaked at 47.3 GB (the router's figure); the
machine used 47.8 GB with 1.2 GB in swap.

3. ECO
======

.. table:: The ECO of run release-1.1 against run eco-02 (the same ECO on
           release 1.0's routed database)

   ======================================  ====================  ====================
   Figure                                  release-1.1           eco-02
   ======================================  ====================  ====================
   setup at SS before / after the repair   -5.4 / +12.4 ps       -11.9 / +13.3 ps
   cells new, moved or resized             687 on 1,357 nets     688 on 1,357 nets
   further nets with new guides            811                   809
   nets of scan flop pins met without a    12,483 (15,623 pins)  12,824 (15,964
   via within 8 um of a change, cleared                          pins)
   nets routed                             14,662, then 14,664   15,001
   DRT-1231 stops                          1 (attempt 1, pass 2  0
                                           of 3, two SE pins)
   router violations at the end            0                     0
   kept nets that the router changed       64 (all ten clock     80 (8 of the ten)
   (FLW-0970)                              nets with the
                                           non-default rule)
   setup / hold after the route (the       +12.9 / +3.8 ps       +6.5 / +3.4 ps
   ECO's own report, func, SS / FF)
   violations by pass (last attempt)       23,546 / 1,692 / 902  23,519 / 1,739 / 720
                                           / 27 / 2 / 2 / 0      / 22 / 3 / 3 / 0
   route sessions                          43.6 + 49.8 min       47 min
   ======================================  ====================  ====================

The stop: attempt 1 stopped in its third pass (after 23,508 and 1,684
violations) on DRT-1231 at the SE pins of two SDFHx1 flops,
``u_offset_table.g_group[39].group_data[5]`` and
``u_bilinear_l1.filt_side[14]``.  Read from 5_4_eco.odb and
5_4_routed.odb (the same in both): the pins belong to the scan enable's
buffer nets ``net15112`` (32 pins) and ``net14881`` (30 pins), which the
ECO had not touched; they lie 24.3 and 17.7 um from the nearest changed
cell, beyond the 8 um within which the ECO clears nets of pins met
without a via; one pin is met by its net with two vias, the other with
two wire shapes and no via.  So the cause found in run eco-02 (a kept
wire on a scan flop's pin bar) does not cover these: the router rips up
long nets whose wires pass a change and then fails to reach a pin of
such a net far from it.  The retry cleared the two nets and the second
attempt routed to 0 violations.  The count of kept nets changed includes
all ten non-default-rule clock nets (their wire shapes in 5_route.odb
against 5_4_eco.odb, read by a scratch script).

The held route of commit 565df68 (run eco-03) is the attempt at both
causes; it is not in this release.

4. Sign-off
===========

``make signoff`` ran the sign-off command with ``--record`` on the final
database from 01:40 (8 threads, beside the release run), and it gave::

   PASS  routing      6 of 6 items passed, 3852 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended at 02:51, 5 hours 36 minutes after it started.  The
record it wrote (runs/signoff.csv) differs from release 1.0's in five
figures:

.. table:: Recorded figures that changed from release 1.0

   ======================  =============  =============
   Figure                  release 1.0    release 1.1
   ======================  =============  =============
   setup slack, SS         +5.733 ps      +12.886 ps
   hold slack, FF          +3.383 ps      +3.793 ps
   power, workload, SS     74.7678 mW     74.7689 mW
   cell area               24,610.3 um2   24,610.4 um2
   wire length             966,850 um     966,499 um
   ======================  =============  =============

The release run (``signoff run signoff/stch.toml --release -j 6``,
build/signoff/release, from 01:40) applied the release bars, compared the
record and gave::

   PASS  routing      6 of 6 items passed, 4417 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS stch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report (report.json) has verdict PASS, release true and nothing left
unrun.

.. table:: Sign-off of release 1.1

   ===========  ===============================================================
   Item         Figure
   ===========  ===============================================================
   slack        setup +12.9 ps in func mode at SS (130,792 timed endpoints);
                hold met in both modes at SS, TT and FF, worst +3.8 ps at FF
                (+9.5 ps at SS, +7.2 ps at TT)
   electrical   0 pins over 320 ps, worst 296.4 ps at FF (286.8 ps at SS)
   clocks       port skew 15.1 ps on ``core_clk`` (at most 47.05 ps) and
                12.0 ps on ``cfg_clk``; clock-pin slew 39.2 ps
   power        74.77 mW on the workload at SS (memories 40.80 mW, their
                stated figures)
   ir           VDD 1.48 % (9.33 mV), VSS 1.24 % (7.83 mV), at most 3 %
   size, goals  146,097 logic cells (at most 150,000); die 57,985 um2 (at most
                60,500)
   routing      0 of 159,227 signal nets open, 0 shorts, 0 violations
   drc, lvs     pass; 60,085 markers of stock-block rules that the command
                does not judge (release 1.0: 60,052)
   bench        0.8807 texels per cycle on the workload, bit-exact
   ===========  ===============================================================

The flow's router reported 0 violations after the main route and 0 after
the ECO (release 1.0: 69 after the ECO).

5. Own checks
=============

Every own check of ``scripts/final_checks.sh`` passed on the final
database (``9 passed, 0 failed`` with the sign-off run):

.. table:: The project's own checks on release 1.1

   ======================  ======  ==========================================
   Check                   Result  Figure
   ======================  ======  ==========================================
   layout_metrics          pass    register skew 35.2 ps (limit 40 ps);
                                   insertion 246.0 / 260.2 / 281.2 ps
                                   (TT, sign-off's extraction); clock-pin
                                   slew 49.7 ps (limit 60)
   region_report           pass    longest read route 52.33 um (limit 60)
   keepout_check           pass
   slvt_share              pass    11.74 % (cap 35 %)
   shift_exceptions_check  pass
   scan_shift              pass    eight chains of 3,822 or 3,823 flops
   check_floorplan         pass    starting utilization 53.0 %
   reset_xcheck            pass    no unknown control output
   ======================  ======  ==========================================

6. Comparison with the README
=============================

Each figure of the README's targets table was taken from this run: the
sign-off figures from build/signoff/stch/report.json, the own checks from
build/stch/final_checks, the stage figures from the stage logs, and the
table now names this run.  ``make views NUM_CORES=8`` on this build
(02:51 to 03:06) ended with PASS (15 minutes of steps): the LEF (478
pins against 478 ports), the SS and FF models against flat timing at a
2 ps tolerance, and the GDS check against the sign-off run (verdict
PASS).  The layout pictures in runs/release-1.1 were drawn from this
run's 6_final.odb by ``make layout-image``.
