.. ===========================================================================
.. eco-02.rst : the ECO's route on release 1.0's routed database
.. ===========================================================================

==============================================================
Run eco-02: The ECO's Route on Release 1.0's Routed Database
==============================================================

1. What was run and read
========================

The release 1.0 run (``runs/release-1.0.rst``) left three weaknesses in
its ECO: the route in place stopped twice on DRT-1231, its report ended
with 69 router violations, and the router changed clock tree nets that the
ECO had not touched.  This record reads that run's databases and reports,
gives each finding its evidence, and judges the changed ECO of this
commit on the same routed database, with the ECO run as its own stage.

Read: the release build's ``5_4_routed.odb`` (main route, filled),
``5_4_eco.odb`` (after the repair, before the ECO's route), ``5_route.odb``
and ``6_final.odb`` (after it), the logs ``5_2_access``, ``5_2_route``,
``5_4_eco_repair`` and ``5_4_eco_route``, and the router report
``5_4_eco_drc.rpt``.  The scripts that read them ran in scratch folders
and are not part of the flow; what each counted is stated with its figure.

Run: the ECO stage of this commit (``make`` of ``5_route.odb`` in a build
folder holding a copy of the release build's results and stamps, so that
only the ECO's inputs had changed), 8 threads, twice (section 7).

2. The 69 markers of release 1.0's ECO route
============================================

.. table:: The 69 markers of ``5_4_eco_drc.rpt`` by rule and layer

   ==========================  =====  =====  =====  =====  =====  =====
   Rule                        M1     M2     M3     M4     V3     V4
   ==========================  =====  =====  =====  =====  =====  =====
   Metal spacing               19     20     9      1      --     --
   Short                       --     6      6      2      --     --
   End-of-line keep-out        --     --     --     3      --     --
   Cut spacing table           --     --     --     --     1      2
   ==========================  =====  =====  =====  =====  =====  =====

Grouped by the nets they name, and by whether each named net has a wire,
via or pin shape on the marker's layer within 40 nm of the marker's box in
the database that the ECO wrote (``5_route.odb``):

.. table:: The 69 markers by the nets they name

   =========================================  =====  ======================================
   Nets named                                 Count  Named net without a shape there
   =========================================  =====  ======================================
   non-default-rule clock net and VDD or VSS  24     none (the clock buffer's pin and the
                                                     rail are both there)
   non-default-rule clock net and its         7      none
   buffer, or the clock net alone             4      none
   non-default-rule clock net and a signal    5      5 (the signal net)
   signal net and VDD or VSS                  12     12 (the signal net)
   two signal nets (all 14 shorts among       14     14 (one of the two)
   them)
   one signal net (cut spacing)               3      1
   =========================================  =====  ======================================

So 32 of the 69 name a net that has no shape within 40 nm of the marker in
the written database: none of the 14 shorts exists there.  The router's own
checker (``drt::check_drc``, run on ``5_route.odb`` in ten windows round
markers of each group: six of 4 x 4 um, at clock-to-rail, clock buffer,
clock-to-signal and signal-to-VSS markers, and four of 2 x 2 um at four
of the shorts) found no marker in any of them.  It does report markers
elsewhere on both the ECO's and the main route's databases (1,173 in the
west 160 um of ``5_4_routed.odb``, whose route reported 0; 1,633 on the
whole of ``5_route.odb``), mostly end-of-line keep-out on M2 and M3, so
its counts are not taken as a figure here; it was used only where the
report named a marker.

The markers come from the restarts.  After the first DRT-1231 stop the
ECO cleared the named net and called the router again in the same
session; the second call stopped at 60 % of its third pass with 69
violations; the third call reported 69 violations at 10 % of its first
pass, before it had routed anything, and ended pass 3 (its fourth) at
69, which then stayed through passes 4 to 64 in 0 s each (guide-tile and
stubborn-tile passes find nothing to work on)::

   (second call)  Completing 60% with 69 violations.
                  [ERROR DRT-1231] Pin u_map_l1...y_q\[15\]$_DFF_P_/D does not have access point
   (third call)   Start 0th optimization iteration.
                  Completing 10% with 69 violations.
                  ...
                  [INFO DRT-0199]   Number of violations = 69.    (passes 3 to 64)

A router called again in the same session keeps the markers of the call
that stopped, and those no longer match the wires.  The ECO now runs the
router once a session (section 5).

Pictures of three markers (red box) in the release build's GDS, M1 blue,
M2 green, M3 orange, M4 violet, vias dark:

.. image:: eco-02/short_m2.png
   :alt: the M2 short between net15268 and net19303 at 42.80, 85.63 um

.. image:: eco-02/clock_vdd_m1.png
   :alt: the M1 spacing marker between clknet_2_0_0_clktrunk_core_clk_1_net and VDD at 67.86, 113.68 um

.. image:: eco-02/signal_vss_m3.png
   :alt: the M3 spacing marker between net18821 and VSS at 50.03, 202.48 um

Supply: the special wiring of VDD and VSS is the same in ``5_4_routed``,
``5_4_eco`` and ``5_route`` (145,277 boxes and vias each, none added or
removed), the flow repairs no PDN via (no ``-repair_pdn_vias`` in either
route), and no marker with a supply net lies at a cell that the ECO placed
or resized: each of the 12 signal-to-supply markers names a signal net
that has no shape there, and the 24 clock-to-supply markers lie at the
pins of clock buffers that the ECO did not move.

3. Nets the router changed without being asked
==============================================

Each routed net's wire length and wire record count were compared between
``5_4_eco.odb`` and ``5_route.odb`` of the release build.  Of the 157,017
nets that kept their wires into the ECO's route, 22 were changed by it:

- 8 of the 10 nets with the tree's non-default rule
  (``clktrunk_core_clk_1_net``, ``clknet_0_clktrunk_core_clk_1_net``,
  ``clknet_1_0_0_*``, the four ``clknet_2_*`` and ``clknet_0_cfg_clk``;
  ``clknet_1_1_0_*`` and ``cfg_clk`` kept their wires);
- 1 leaf clock net of a clock gate;
- the two nets that the DRT-1231 stops named (cleared by the ECO itself);
- 11 other signal nets.

Every one of them but ``clknet_0_cfg_clk`` (14.4 um) runs within 6 um of
a cell that the ECO added, moved or resized, and four of the clock nets
cross such a cell's box.  The router works in windows of 7 global-routing
cells (4 um) and, in its passes after the first, round its markers; a net
that meets a marker there is rerouted whatever its rule.  Holding the
untouched nets was tried on the flow's gcd design, with 28 of its 431
routed nets cleared: with the other 403 made special nets, their wires
turned into special wiring, the router's violations rose from 4 to 61 over
its passes, while the same route without that fell from 6 to 0.  The ECO
therefore leaves the router its windows, and the clock nets near a change
stay open to it (section 7).

The non-default rule at the clock buffers' pins: the rule (``CTS_NDR_1``
and ``CTS_NDR_0``, spacing 36 nm on M1 to M3 where the layers' own is
18 nm) applies on every layer, the lower ones at the pins included, and the
router's own check finds no marker on the main route's database
(``5_4_routed.odb``) in windows round four of the clock markers (three
against a rail, one at the buffer ``clkbuf_1_0_0_*``) and one
clock-to-signal marker, nor on the ECO's database in the same windows.

4. DRT-1231 on untouched pins
=============================

Both stops were at SDFHx1 D pins of flops that the ECO did not move, whose
neighbours in their row and the rows beside it within 3 um did not change,
and whose nets the ECO did not touch.  Their preferred access points are
the same in ``5_4_routed.odb``, ``5_4_eco.odb`` and ``5_route.odb``, and
across the whole block the
preferred access points of the 572,071 standard-cell pins that existed
before the ECO are the same after the ECO's pin access, bar 6 pins of 3
resized cells; the ECO's pin access (605 unique instances, main route's
601) ran on the placement that the router then saw.  So pin access did not
change under these pins.

What the two pins share is how the main route met them.  SDFHx1's D, SI
and SE pins have an M2 bar (D: 0.284 to 0.436 um by 0.108 to 0.126 um)
beside their M1 shape.  The main route ended an M2 wire on the bar's west
end, 0.291 um from the cell's edge, with no via, while the pins'
preferred access points lie at 0.405 um::

   u_map_l1...g_next.y_next[15]:  PATH M2  (60417 159417) -> (60990 159417) ext 0
                                  PATH M2  (60990 159417) -> (60993 159417) ext 0
                                  (the D pin's bar spans x 60980 to 61132; no VIA12 on it)

The release layout has 21,917 pins met without a via (12,691 SI, 5,316 D
and 3,810 SE of SDFHx1, 100 of other cells).  Both pins lay 6.0 and 5.2 um
from the nearest changed cell, on nets that the router was working on
there (``net13535`` with its 24 loads, and a flop input 0.1 um from the
rerouted ``clknet_2_1_0_*``).  The likely mechanism, read from these two
cases and not from the router's source: a net rerouted in a window keeps
its wires outside it, and the router then has to join a kept wire to the
pin; at a wire that ends on the pin's M2 bar away from every access point,
it stops.

The ECO now clears, before its route, the nets of pins met without a via
within 8 um of a changed cell (``STCH_ECO_PLANAR_HALO``), so that the
router routes them from the access points.  On the release database that
is 15,964 pins on 12,824 nets (6 um: 12,881 pins; the whole block:
21,917).

5. Settings of the two routes
=============================

.. table:: Main route (``make route``) and the ECO's route, as logged

   ======================  =====================================  =====================================
   Setting                 Main route                             ECO's route
   ======================  =====================================  =====================================
   pin access              own session on 5_1_grt (no fillers),   in the route session on 5_4_eco (no
                           ``pin_access -verbose 1``              fillers), ``pin_access``
   router call             ``-no_pin_access -droute_end_iter 64   ``-no_pin_access -droute_end_iter 64
                           -verbose 1``                           -verbose 1``
   report options          ``-output_drc``, ``-output_maze``,     ``-output_drc`` only
                           ``-drc_report_iter_step 5``
   routing layers          from the guides (M2 to M7, clock M4    the same guides, those of changed
                           to M7)                                 nets made by the ECO's global route
   via-in-pin layers       not set                                not set
   PDN via repair          not set                                not set
   seed, k                 router's default                       router's default
   non-default rule        the tree's, on 10 nets                 the same 10 nets
   allocator               jemalloc                               jemalloc
   threads                 8                                      8
   calls a session         one                                    one (before 548acb0: up to three)
   ======================  =====================================  =====================================

The report options differ only in what is written; the number of router
calls a session was the difference that mattered (section 2).

6. Memory of the detailed route
===============================

Read: the release run's main route log (``5_2_route``) and ECO route log,
the router's help (``help detailed_route``: no option sets how many windows
it keeps or how large they are) and the symbols of the installed binary
(``FlexDR::getBatchInfo``, ``processWorkersBatch``, ``endWorkersBatch``).
Run: the main route's first pass from the release build's ``5_1_grt.odb``
(with its access points), in a session of its own on 8 threads under
jemalloc, stopped at 40 % of the pass, once with jemalloc's defaults and
once with freed pages handed back at once
(``MALLOC_CONF=dirty_decay_ms:0,muzzy_decay_ms:0``).

.. table:: Memory through the first pass of the detailed route, 8 threads

   ==========  ==================  ==================  ====================
   Pass share  release-1.0 main    this run,           this run, pages
               route               defaults            handed back at once
   ==========  ==================  ==================  ====================
   10 %        19.8 GB             18.7 GB             18.7 GB
   20 %        31.8 GB             30.8 GB             30.7 GB
   30 %        12.7 GB             (stopped at 40 %)   (stopped at 40 %)
   100 %       5.8 GB              --                  --
   peak        45.0 GB (router)    34.8 GB (to 40 %)   34.7 GB (to 40 %)
   ==========  ==================  ==================  ====================

The router cuts the block into windows of 7 global-routing cells: with
459 x 388 cells of 0.57 um that is 66 x 56 = 3,696 windows a pass.  It
works them in four batches, one for each colour of a 2 x 2 checkerboard
(about 924 windows), and memory falls only where a batch ends (at 30, 60,
80 and 100 % of the printed progress, as in every pass of the release
run).  In between it climbs by about 12 GB for each 10 % of the pass, some
370 windows, or about 32 MB for each finished window, and fewer threads do
not lower it (run route-04 held 33 GB at 10 % on 4 threads, with its pin
access then in the same session).  Handing freed pages back at once
changed nothing, so the climb is data that finished windows keep until
their batch ends, not memory that the allocator holds.  The ECO's route
sweeps the whole block in its first two passes in the same way and peaks
alike (46.4 GB in release 1.0's, 46.6 GB in run eco-02's).

Nothing that the flow gives the router changes that: the guides and the
access points are the same for every window, pin access already runs in a
session of its own (run route-04), the top routing layer is M7, and the
router has no setting for the batch or the window.  The cause lies in the
router; ``make signoff`` on 8 threads still needs about 46 GB, so a 48 GB
machine needs swap beside it (the README says so).

7. Result
=========

The ECO ran twice on the copy of release 1.0's routed database.  The
first run (17:12) used the ECO of commit 548acb0 before two changes: its
log of changed nets then compared wire lengths, which the database
reports differently for every net once the router has written its wires
back (it named 144,193), and its two box searches had not yet shared
their bin procedures, which give the same nets on this database (12,824
and, at 300 sample pins, 1,641 both ways).  Its databases were lost when a
later edit of ``flow/eco.tcl`` started the stage again.  The second run
(18:36, commit 548acb0 as committed) repeated every figure of the first:
the same counts, the same violations in every pass, the same slack; the
final stage and the GDS followed it (GDS at 19:44).

.. table:: The ECO on release 1.0's routed database, 8 threads

   ==========================================  ==========================  ==========================
   Figure                                      release 1.0 (ac0aed0)       run eco-02 (548acb0)
   ==========================================  ==========================  ==========================
   Cells new, moved or resized                 688, on 1,357 nets          the same
   Nets with new guides                        809                         the same
   Nets cleared at scan flop pins (8 um)       --                          12,824 (15,964 pins)
   Nets routed                                 2,177                       15,001
   Router calls (DRT-1231 stops)               3 (2)                       1 (0)
   Violations by pass                          2,649 / 176 / 133 / 69      23,519 / 1,739 / 720 / 22
                                               (third call)                / 3 / 3 / 0
   Violations left                             69                          0
   Untouched nets changed by the router        22 (8 with the non-default  80 by the ECO's log (76 of
                                               rule)                       them with another length or
                                                                           record count; the same 8)
   Route session                               84 min (three calls)        47 min (pin access 6.2,
                                                                           route 39.2)
   Route peak (router's own figure)            46.4 GB                     46.6 GB
   Setup / hold after the ECO (flow, SS / FF)  +5.7 / +3.4 ps (sign-off)   +6.5 / +3.4 ps (flow's
                                                                           extraction)
   ==========================================  ==========================  ==========================

The nets cleared at scan flop pins are routed from their access points;
7,994 of them came out with other shapes than the main route's and 4,830
with the same.

The sign-off command ran on this layout (``scripts/final_checks.sh`` in a
worktree of commit 548acb0 whose build folder was the test folder; 8
threads, 19:46 to 20:42, beside CI on the same machine):
SIGNOFF PASS, 28 passed, the same items as release 1.0.  Its record
differs from release 1.0's (``runs/signoff.csv``) in four figures only:

.. table:: Sign-off figures of release 1.0 and of run eco-02's layout

   ======================  =============  =============
   Figure                  release 1.0    run eco-02
   ======================  =============  =============
   setup slack, SS         +5.733 ps      +6.482 ps
   hold slack, FF          +3.383 ps      +3.409 ps
   power, workload, SS     74.7678 mW     74.7661 mW
   wire length             966,850 um     966,671 um
   ======================  =============  =============

The routing item found 0 of 159,227 nets open, 0 shorts and 0 rule
violations; drc (258 deck rules) and lvs passed; IR drop 1.48 % (VDD) and
1.24 % (VSS); signal slew worst 316.1 ps at FF (304.9 at SS), port skew
15.2 ps on ``core_clk``, clock-pin slew 38.8 ps; hold met in both modes
at SS, TT and FF (shift mode worst +3.4 ps at FF).  The own checks of
``scripts/final_checks.sh`` all passed on it (9 passed, 0 failed):
keep-out, SLVT share 11.74 %, region report 52.02 um, shift exceptions,
layout_metrics (register skew 36.1 ps, insertion max 281.4 ps, clock-pin
slew 49.7 ps at TT), check_floorplan, scan shift and reset X-check.

This is the ECO stage of the flow on release 1.0's routed database, not a
clean-checkout build: the stages before the ECO are release 1.0's.

Still open (``signoff/pending``, row hold_eco):

- The ECO reroutes more than the nets it changed: the 12,824 it clears on
  purpose, and the untouched nets that the router reroutes in its windows,
  the clock tree's nets with the non-default rule among them.  Attempts:
  (1) the route as released, (2) holding the untouched nets as special
  nets, tried on gcd, diverged (section 3), (3) clearing the scan flop
  pins' nets, which removes the stops but not the router's windows.  Not
  yet tried: holding only the ten non-default-rule nets, with their M4 to
  M7 shapes grown by the rule's extra spacing so that new routes keep it.
- No clean-checkout ``make signoff`` of commit 548acb0 exists; release 1.1
  needs one.
- The detailed route's memory (section 6) lies in the router.

