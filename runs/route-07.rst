.. ===========================================================================
.. route-07.rst : outline at 53 %, tree rejoin check, ECO load split
.. ===========================================================================

================================================================
Run route-07: Outline at 53 %, Open Clock Pins Rejoined, ECO Split
================================================================

1. What changed since route-06
==============================

Route-07 is a full run from an empty build folder.  It started from a
clean checkout of commit 0fa680a to global routing on 4 threads and
continued from commit e3e97b6 on 8 threads with ``make signoff``.  The
flow files of the two commits differ only in flow/eco.tcl, so every
stage up to the ECO is the one the later commit builds.  It carries
every change made after route-06:

- the outline re-cut to 53 % starting utilization of the area script's
  mapping (21,048 um2 of cells): core 259.74 x 219.24 um, die 261.9 x
  221.4 um, twelve centred pairs of M7 and M9 straps (commit 0fa680a);
- the tree stage rejoins a leaf driver that the builder leaves open and
  stops on any open clock pin (commit 0bb78ae);
- the ECO's pin-access count leaves macro pins out (commit fed6ec7);
- the ECO splits the loads of wide nets that miss the slew limit on
  extracted wires (commit e3e97b6).

A fanout limit at placement was tried beside it and taken out
(runs/place-08.rst).

2. Synthesis to global routing
==============================

.. table:: Route-06 and route-07 up to global routing, SS

   ===================================  =======================  =======================
   Figure                               route-06                 route-07
   ===================================  =======================  =======================
   Logic cells (size check's count)     146,097                  146,097
   Starting utilization                 50.8 %                   53.0 %
   Placed utilization                   55.0 %                   57.3 %
   Setup before the placement repair    -62.4 ps (2 ep.)         +10.0 ps
   Setup after the placement repair     +24.5 ps                 +40.5 ps
   Tree insertion (FLW-0937)            326.1 / 349.8 / 362.5    337.2 / 362.9 / 376.7
   Register skew (FLW-0937)             36.5 ps                  39.5 ps
   Clock gate clones                    2,574                    2,482
   Hold buffers after the tree          1,785 + 8                2,213 + 9
   Setup after the tree                 +0.2 ps                  +0.1 ps
   Hold after the tree                  +5.0 ps                  +5.0 ps
   Global route overflow                0                        0
   Global route wire length             1,248,299 um             1,247,443 um
   Setup at global route, unrepaired    -84.9 ps (133 ep.)       -49.8 ps (113 ep.)
   Setup at global route                +1.2 ps                  +1.9 ps
   Hold at global route                 -7.2 ps                  -2.6 ps
   ===================================  =======================  =======================

The placement figures are the placement stage's own (ideal clocks), the
tree figures the tree stage's FLW-0937 line (SS, placement parasitics).
Synthesis to global routing took 74 minutes on 4 threads, beside the
fanout trial on 8.  The smaller core needed the global router's extra
iterations (GRT-0101) and ended without overflow.  The tree stage found
no open clock pin (no FLW-0946 or FLW-0947).

3. Detailed route
=================

.. table:: Main detailed route (route-07)

   ===============================  ==========================================
   Figure                           Value
   ===============================  ==========================================
   Router violations by pass        5,451 / 3,911 / 143 / 4 / 0
   Router time                      59 min on 8 threads
   Peak resident memory             47.6 GB
   Wire length                      964,731 um
   Setup at SS, extracted           -11.9 ps, TNS -11.9 ps
   Hold at SS, extracted            -6.4 ps
   Slew over 320 ps, extracted      none (report before the ECO is empty)
   ===============================  ==========================================

No pin missed the slew limit on the extracted wires, so the ECO's load
split had nothing to do (FLW-0963: 0 nets).  The select nets of route-06
stayed within the limit in this placement; the split is therefore not
yet seen to work on a routed layout.

4. ECO
======

The ECO of commit e3e97b6 ran its three sessions::

   worst slack max -11.9 / worst slack min -6.4     (routed, extracted)
   [INFO FLW-0963] 0 nets with slew misses split by 0 buffers
   [INFO RSZ-0034] Found 19 slew violations.       (within the 20 % margin)
   [INFO RSZ-0038] Inserted 32 buffers in 18 nets.
   repair_timing -setup ...   2 VT swaps           -> worst slack max 13.3
   [INFO RSZ-0032] Inserted 401 hold buffers.      (functional)
   repair_timing -hold ...    shift mode: -27.3 ps to -7.4 ps,
                              [WARNING RSZ-0064] Unable to repair all hold checks
   [INFO FLW-0951] 688 cells new, moved or resized, on 1357 nets
   [INFO FLW-0952] 809 further nets with new guides
   [INFO FLW-0958] pin access round 1: 0 pins without an access point
   [INFO FLW-0957] 2177 nets to route

With macro pins left out of the count (commit fed6ec7), pin access found
no standard-cell pin without an access point, and no net was cleared
round one.  The router then stopped twice on DRT-1231 at flop D pins
whose cells had not moved::

   [ERROR DRT-1231] Pin u_point_fifo_l1.u_queue.g_entry\[11\].data\[56\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_map_l1.u_axis.g_step\[4\].g_next.y_q\[15\]$_DFF_P_/D does not have access point

Each time the named net lost its wires and the route ran again.  The
third route went from 2,649 to 176, 133 and 69 violations in its first
passes and stayed at 69 through the remaining passes of 64::

   [WARNING FLW-0955] 69 detailed routing violations are left

.. table:: Violations left by the ECO's route

   ========================  =====
   Type                      Count
   ========================  =====
   Metal Spacing             49
   Short                     14
   Lef58CutSpacingTable      3
   Lef58EolKeepOut           3
   ========================  =====

36 of the 69 involve a supply net (VDD 19, VSS 17), and 44 an upper
clock tree net (``clknet_0`` to ``clknet_2_*`` of ``clktrunk_core_clk_1_net``
and ``clknet_0_cfg_clk``), which carry the tree's non-default rule.  The
main detailed route of the same layout ended with none, and route-06's
ECO, which did not stop on DRT-1231, routed 3,607 nets clean.  Why the
third route of this ECO could not clear them was not found in this
session.  The ECO route session took 77 minutes (the ECO 87 in all).  Its own extraction
read setup +5.7 ps and hold +3.4 ps.

5. Sign-off
===========

``make signoff`` (``scripts/final_checks.sh`` with ``--record``) ran on the
final database.  Every check of the sign-off command passed its own
items, and the command still gave SIGNOFF FAIL, because ten rows of
signoff/pending, written for route-06's misses, had nothing left under
them::

   FAIL  slack        42 of 43 items passed, 2112 s
           fail pending/*: nothing fails under the pending row stch:slack: remove the row
   SIGNOFF FAIL stch (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
           crossings, power, ir, slack, electrical, constrained

runs/signoff.csv is this run's record.  The rows were removed and the
command was run again on the same database and GDS (section 6).

.. table:: Sign-off of route-07 (first run)

   ===========  ===============================================================
   Item         Figure
   ===========  ===============================================================
   slack        setup +5.7 ps in func mode at SS (130,792 timed endpoints);
                hold met in both modes at SS, TT and FF, worst +3.4 ps at FF
   electrical   0 pins over 320 ps, worst 303.7 ps at SS
                (``u_queue_l0.g_entry[6].u_gate_entry.u_icg_leaf14/SE``)
   clocks       port skew 15.2 ps on ``core_clk`` (at most 47.05 ps) and
                12.0 ps on ``cfg_clk``; clock-pin slew 38.5 ps
   power        74.77 mW on the workload at SS (memories 40.80 mW, their
                stated figures)
   ir           VDD 1.48 % (9.33 mV), VSS 1.24 % (7.83 mV), at most 3 %
   routing      pass; nets with a non-default rule held to the LEF's spacing
   drc          pass; 60,052 markers of 15 stock-block rules, not judged, in
                the 125 of 621 windows drawn
   lvs          pass
   gatesim,     pass on their items; rtl compares 36 of 94,399 points on
   rtl, equiv   20,000 random cycles (``u_out_pack.awaddr``), not a full proof
   mutants      pass; two survivors, as before
   ===========  ===============================================================

Recorded figures: 152,451 synthesized cells, cell area 24,610 um2, wire
length 966,850 um, die 57,985 um2, power 74.77 mW.

The flow's router left 69 violations after the ECO (section 4); the
command's routing check and the kit's deck found none to fail.  These
checks were not compared marker by marker.

.. table:: The project's own checks on route-07's final database

   ======================  ======  ==========================================
   Check                   Result  Figure
   ======================  ======  ==========================================
   layout_metrics          pass    register skew 36.2 ps (limit 40 ps);
                                   insertion 245.4 / 259.8 / 281.6 ps,
                                   clock-pin slew 49.7 ps, macro lead 31.7 ps
                                   (TT, sign-off's extraction)
   region_report           pass    longest read hop 52.02 um along the wire
                                   (whole nets 116.66 um, not judged)
   keepout_check           pass
   slvt_share              pass    11.74 %
   shift_exceptions_check  pass
   scan_shift              pass    eight chains of 3,822 or 3,823 flops
   check_floorplan         pass    starting utilization 53.0 %
   reset_xcheck            pass    no unknown control output
   ======================  ======  ==========================================

6. Sign-off again
=================

With the ten stale rows removed from signoff/pending, the command was run
again on route-07's final database and GDS (``signoff run
signoff/stch.toml -j 12``, its own output folder).

It gave SIGNOFF PASS in 46 minutes::

   PASS  slack        42 of 42 items passed, 1300 s
   PASS  routing      6 of 6 items passed, 2751 s
   SIGNOFF PASS stch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's (setup +5.7 ps, hold +3.4 ps, power
74.77 mW, wire length 966,850 um, die 57,985 um2).  The views of ``make
views`` (18 minutes of steps) pass their checks on the same database.
This pass is of a second run of the command on a database that ``make
signoff`` built, not of ``make signoff`` in one go; the release bars
(``--release``) were not applied.
