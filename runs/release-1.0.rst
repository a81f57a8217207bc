.. ===========================================================================
.. release-1.0.rst : make signoff of the release commit from a clean checkout
.. ===========================================================================

=====================================================
Run release-1.0: Clean-Checkout Sign-off of Release 1.0
=====================================================

1. What was run
===============

A fresh clone of commit ac0aed0 with an empty build folder (a link to an
empty folder under /var/cache) ran ``make signoff NUM_CORES=8`` in one
go: synthesis, floorplan, placement, tree, global and detailed routing,
the ECO, the final report, the GDS, ``scripts/final_checks.sh`` with the
sign-off command's ``--record``, and the project's own checks.  Nothing
was run by hand between the stages, and every stage ran on 8 threads.
Beside the last step, ``signoff run signoff/stch.toml --release -j 6`` ran
on the same build as soon as the GDS was written (its own output folder,
build/signoff/release).

Commit ac0aed0 holds the RTL of commit bd5ec98 and the flow of commit
e3e97b6; the commits between them changed documents, records and the
pending list only.  The figures below come from this run's logs and
reports: the stage logs under build/orfs/logs, build/stch/final_checks
and the two sign-off reports.

2. Stages
=========

.. table:: Stages of run release-1.0 (8 threads, start 04:40)

   ================================  ===========  ======================================
   Stage                             Time         Result
   ================================  ===========  ======================================
   synthesis                         4 min        152,451 cells
   floorplan and placement           20 min       setup +40.5 ps after the repair
   clock tree                        24 min       setup +0.1 ps, hold +5.0 ps
   global route                      20 min       no overflow, 1,247,443 um, setup +1.9
                                                  ps, hold -2.6 ps
   pin access and detailed route     77 min       0 violations, peak 46.1 GB
   ECO (repair and route in place)   95 min       setup +5.7 ps, hold +3.4 ps; DRT-1231
                                                  twice; 69 router violations left
   final report and GDS              9 min        GDS written at 08:50
   ================================  ===========  ======================================

From start to GDS the run took 4 hours 10 minutes.  Every figure of the
flow equals run route-07's: the same setup and hold at each stage, the
same global-route wire length, the same 42,362 and 5,451 violations in the
first two passes of the detailed route, the same 688 changed cells and 809
nets with new guides in the ECO, the same two DRT-1231 stops on the same
flop D pins and the same 69 violations left.  The final netlist
(6_final.v) and DEF (6_final.def) are byte for byte those of route-07; the
SPEF and GDS differ in their headers only as far as was looked (their
checksums differ, their sizes are equal).  Route-07 ran synthesis to global
routing on 4 threads and the rest on 8, so the placement and routing
stages repeat exactly across those thread counts on this design.

3. ECO
======

The ECO repeated route-07's (runs/route-07.rst, section 4) line for line.
Reading its databases gave the source of the 44 violations on clock nets:
the six upper clock tree nets named in them (``clknet_0``, ``clknet_1_*``,
``clknet_2_*`` of ``clktrunk_core_clk_1_net`` and ``clknet_0_cfg_clk``)
kept their guides through the repair (equal in 5_4_routed.odb and
5_4_eco.odb) and their wires into the ECO's route (every one of the 3,776
clock nets has its wire in 5_4_eco.odb), and the router rerouted them in
its own windows: 18 to 59 wire shapes differ between 5_4_eco.odb and
6_final.odb on each of the six.  The main route of the same layout left
none.  Why the router stops on DRT-1231 at pins whose cells did not move
is still not found.

4. Sign-off
===========

``make signoff`` ran the sign-off command with ``--record`` on the final
database from 08:50 (8 threads, beside the release run), and it gave::

   PASS  slack        42 of 42 items passed, 1725 s
   PASS  routing      6 of 6 items passed, 3572 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record it wrote equals the committed runs/signoff.csv (no difference
in the checkout).  ``make signoff`` ended at 09:58, 5 hours 18 minutes after
it started.

The release run (``signoff run signoff/stch.toml --release -j 6``,
build/signoff/release, from 08:58) applied the release bars, compared the
record and gave::

   PASS  routing      6 of 6 items passed, 3962 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS stch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report (report.json) has verdict PASS, release true and nothing left
unrun.  Of the 94 figures in the report of ``make signoff``'s run, 93
equal route-07's first sign-off run to the last digit; the one that
differs is the time of the rtl check's simulation (13.9 s against
15.6 s).

.. table:: Sign-off of release 1.0

   ===========  ===============================================================
   Item         Figure
   ===========  ===============================================================
   slack        setup +5.7 ps in func mode at SS (130,792 timed endpoints);
                hold met in both modes at SS, TT and FF, worst +3.4 ps at FF
   electrical   0 pins over 320 ps, worst 303.7 ps at SS
   clocks       port skew 15.2 ps on ``core_clk`` (at most 47.05 ps) and
                12.0 ps on ``cfg_clk``; clock-pin slew 38.5 ps at TT
   power        74.77 mW on the workload at SS (memories 40.80 mW, their
                stated figures)
   ir           VDD 1.48 % (9.33 mV), VSS 1.24 % (7.83 mV), at most 3 %
   size, goals  146,097 logic cells (at most 150,000); die 57,985 um2 (at most
                60,500)
   routing,     pass; 60,052 markers of stock-block rules that the command
   drc, lvs     does not judge
   bench        0.8807 texels per cycle on the workload, bit-exact
   ===========  ===============================================================

The flow's router left 69 violations after the ECO (section 3); the
command's routing check and the kit's deck found none to fail.  These
were not compared marker by marker.

5. Own checks
=============

Every own check of ``scripts/final_checks.sh`` passed on the final
database (``9 passed, 0 failed`` with the sign-off run), and each log
equals route-07's apart from paths and thread counts:

.. table:: The project's own checks on release 1.0

   ======================  ======  ==========================================
   Check                   Result  Figure
   ======================  ======  ==========================================
   layout_metrics          pass    register skew 36.2 ps (limit 40 ps);
                                   insertion 245.4 / 259.8 / 281.6 ps
                                   (TT, sign-off's extraction)
   region_report           pass    longest read route 52.02 um (limit 60)
   keepout_check           pass
   slvt_share              pass    11.74 % (cap 35 %)
   shift_exceptions_check  pass
   scan_shift              pass    eight chains of 3,822 or 3,823 flops
   check_floorplan         pass    starting utilization 53.0 %
   reset_xcheck            pass    no unknown control output
   ======================  ======  ==========================================

6. Comparison with the README
=============================

Each figure of the README's targets table was compared with this run's
reports and logs: the sign-off figures with build/signoff/stch/report.json,
the own checks with build/stch/final_checks, the stage figures with the
stage logs.  All equal the figures that the README took from route-07, so
the table now names this run.  ``make views NUM_CORES=6`` on this build
ended with PASS (16 minutes of steps): the LEF, the SS and FF models and
the GDS check pass, and ``scripts/integration_tables.py`` printed the same
clock, port and view figures as on route-07's build (the integration
notes' sections 6, 7 and 10), apart from the files' checksums.
