.. ===========================================================================
.. route-06.rst : flat area-script mapping, delay-balanced tree, ECO in place
.. ===========================================================================

=========================================================================
Run route-06: Flat Area-Script Mapping, Delay-Balanced Tree, ECO in Place
=========================================================================

1. What changed since route-05
==============================

Route-06 is a full run from an empty build folder, started from a clean
checkout of commit e371434 to global routing and continued from commit
cdfb5a7, whose changes after e371434 touch only the ECO (flow/eco.tcl,
and the Makefile's default for the full reroute), so every stage up to
global routing is the one the later commit builds.  It carries every
change made after route-05:

- the whole block mapped flat with ABC's area script (commit e371434),
  in place of the filters and azimuth CORDICs mapped as modules;
- the clock tree's stray leaf drivers joined to their branch and the
  branch balance by measured delay (commit f157944);
- 13 VDD and 13 VSS supply straps (commit d8278a0);
- the ECO's dont-use list in its slew and setup repairs (commit fbc3144);
- the ECO's route in place: pins without an access point have the wires
  that block them cleared, pin access runs again, and only touched and
  cleared nets are routed (commit cdfb5a7).

All stages ran on 8 threads.

2. Synthesis to global routing
==============================

.. table:: Route-05 and route-06 up to global routing, SS

   ===================================  =======================  =======================
   Figure                               route-05                 route-06
   ===================================  =======================  =======================
   Logic cells (size check's count)     149,888                  146,097
   Setup before the placement repair    -119.5 ps (893 ep.)      -62.4 ps (2 ep.)
   Setup after the placement repair     +8.0 ps                  +24.5 ps
   Tree insertion (FLW-0937)            291.0 / 346.0 / 371.0    326.1 / 349.8 / 362.5
   Register skew (FLW-0937)             80.0 ps                  36.5 ps
   Clock gate clones                    2,775                    2,574
   Hold buffers after the tree          1,829 + 10               1,785 + 8
   Setup after the tree                 -8.4 ps                  +0.2 ps
   Hold after the tree                  +1.8 ps                  +5.0 ps
   Global route overflow                0                        0
   Global route wire length             1,315,210 um             1,248,299 um
   Setup at global route, unrepaired    not recorded             -84.9 ps (133 ep.)
   Setup at global route                -31.8 ps (52 ep.)        +1.2 ps
   Setup TNS at global route            -280.7 ps                0
   Hold at global route                 +0.9 ps                  -7.2 ps
   ===================================  =======================  =======================

The placement figures are the placement stage's own (``worst slack max``
after its repair, ideal clocks); the tree figures are the tree stage's
FLW-0937 line (SS, placement parasitics).  Synthesis to global routing
took 63 minutes (16:57 to 18:00).  The worst endpoint before the repair
at global route was ``u_cfg_port.xfer_addr[2]$_DFF_P_/SE``, the scan
enable, which the flow leaves free so that it is buffered; the repair
(15 resizes, 33 buffers, 2 pin swaps, 1 clone) met every endpoint.

The macro taps (FLW-0944) lie 2.5 to 4.1 um from the clock pins of the
caches and the seam back-pointer memory, 19.2 um for ``u_cost_0`` and
30.3 um for ``u_cost_1``.

Global routing met setup with no overflow, so detailed routing started
at once.

3. Detailed route
=================

Pin access ran in its own session (8 minutes) and the router under
jemalloc on 8 threads:

.. table:: Main detailed route (route-06)

   ===============================  ==========================================
   Figure                           Value
   ===============================  ==========================================
   Router violations by pass        41,248 / 5,621 / 3,894 / 127 / 0
   Router time                      56 min on 8 threads
   Peak resident memory             46.9 GB (48.0 GB for the session)
   Setup at SS, extracted           -20.1 ps, TNS -23.5 ps
   Hold at SS, extracted            -5.6 ps
   Slew over 320 ps, extracted      32 pins (report before the ECO)
   ===============================  ==========================================

The 32 slew pins are the far loads of high-fanout select nets of the texel
read path; the worst, 410.8 ps, is on a net of 49 loads driven by
``wire18049`` (BUFx16f) towards the lens-1 filter's inputs.  The repair at
global routing saw these nets within its 20 % slew margin on global-route
estimates, so the routed wire is much slower than the estimate there.

4. ECO
======

The ECO of commit cdfb5a7 ran its three sessions: extraction, repair in
both modes, and for the first time a route of only the changed nets::

   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 18 nets.
   repair_timing -setup ...   3 resizes            -> worst slack max 17.2
   [INFO RSZ-0032] Inserted 417 hold buffers.      (functional, to +5.0 ps)
   repair_timing -hold ...    shift mode: -17.2 ps to -5.8 ps, 2 resizes,
                              [WARNING RSZ-0064] Unable to repair all hold checks
   [INFO FLW-0951] 682 cells new, moved or resized, on 1355 nets
   [INFO FLW-0952] 839 further nets with new guides
   [INFO FLW-0958] pin access round 1: 1741 pins without an access point
   [INFO FLW-0961] 1409 routed nets at those pins lose their wires
   [INFO FLW-0958] pin access round 2: 1741 pins without an access point
   [INFO FLW-0957] 3607 nets to route

The router routed the 3,607 nets in 29 minutes with 4,187 / 265 / 135 /
6 / 0 violations and did not stop on DRT-1231.  The ECO's route session
took 45 minutes with its two pin-access rounds (route-05's, with the
full reroute, 73).  The 1,741 pins are the
seven memories' pins, which the count wrongly took as without access;
commit fed6ec7 leaves macro pins out, so the 1,409 nets round them are no
longer cleared.

.. table:: Timing around the ECO, flow extraction, SS

   =================  ==============  ==============  ==============
   Figure             Routed          ECO's estimate  Routed in place
   =================  ==============  ==============  ==============
   Setup WNS          -20.1 ps        +17.2 ps        -58.3 ps
   Setup TNS          -23.5 ps        0               -434.7 ps
   Hold WNS           -5.6 ps         +5.0 ps         +4.1 ps
   =================  ==============  ==============  ==============

Setup fell because of the slew repair.  It put ``wire18326``, a BUFx16f,
behind ``wire18049`` to drive the same 49 loads; a net that a repair
makes on a routed database has no extracted parasitics and is timed
without wire (EST-0027), so the repair read the slew as met.  Routed, the
far load ``_235908_/B`` sees 410.9 ps of slew and 136.2 ps of wire delay,
and the 14 failing endpoints are all inputs of the lens-1 filter
(``u_window_l1.rd_addr_p01[4]`` to ``u_bilinear_l1.in_p01[11]``, -58.3 ps).
The cause lies before the ECO: the global-route estimates let these
select nets through the slew repair, and only extraction shows them.  On
the routed database before the ECO, ``net18048`` (``wire18049`` and its 49
loads) spans a pin box of 46.9 x 23.3 um but is routed over 171.1 um:
73.4 um on M4, 70.1 on M3, 16.2 on M2, 8.3 on M5 and 3.1 on M6, along
guides mostly on M2 and M3.  The flow gives repair_design no wire-length
limit; only the slew margin of 20 % on estimates (``SLEW_MARGIN``) and the
capacitance margin of 10 % apply.
Leaving the slew repair out of the ECO would keep the 32 pins over the
limit; repairing them needs either the real wire for the new nets (which
the repair on a routed database does not have) or the select nets split
before routing.  Neither was run in this session.

5. Sign-off
===========

``make signoff`` (``scripts/final_checks.sh`` with ``--record``) ran on the
final database and gave SIGNOFF FAIL: 18 items passed; gatesim, equiv,
rtl, structure, crossings, power, ir and constrained failed; slack and
electrical are open.  runs/signoff.csv is its record.

All eight failed items have one cause.  The tree builder left the clock
input of one clock gate clone, ``u_queue_l1.g_entry[11].u_gate_entry.u_icg_leaf9``,
without a net, so its three registers had no clock::

   FAIL  structure    fail undriven: 1 undriven nets and pins ...: u_queue_l1.g_entry[11].u_gate_entry.u_icg_leaf9.CLK
   FAIL  constrained  fail clock/func: 3 register clock pins have no clock: u_queue_l1.g_entry[11].data[106]$_DFF_P_/CLK, ...
   FAIL  gatesim      fail final/test=workload: ... no AXI transfer for 10000 core cycles while a job runs
   ERROR power        error run: the workload test=workload fails on the final netlist ...

The equivalence, rtl and crossings checks name the same three registers,
and the power and IR items could not run because the workload stalls on
the final netlist.  A rerun of the tree stage on route-06's placement (4
threads) showed the clock input connected at the end of cts_pre.tcl and
open at the start of cts_post.tcl, that is, after clock_tree_synthesis.
The flow now records every leaf driver's net before the tree, joins a
leaf driver that the builder left open to the clock net of the nearest
leaf driver of that net (FLW-0946; on the rerun, the clone's neighbour
``u_queue_l1.g_entry[6].u_gate_entry.u_icg_leaf10``, 1.1 um away), and
stops the stage if any clock gate, tree buffer or register is left
without a clock net (FLW-0947).  That check, run as a copy of its code on
route-06's tree database, fails on the open pin; on the rerun's database
it passes, and the rerun's tree times 30,501 registers against route-06's
30,498 (FLW-0937: insertion 326.1 / 349.9 / 362.8 ps, skew 36.8 ps at SS
on placement parasitics).

.. table:: Sign-off of route-06

   ===========  ======  ===================================================
   Item         Result  Figure or cause
   ===========  ======  ===================================================
   routing      pass
   drc          pass    64,082 markers of 15 stock-block rules, not judged,
                        in the 125 of 621 windows drawn
   lvs          pass
   slack        open    setup -58.3 ps in func mode at SS on 14 of 65,253
                        endpoints (TNS -434.7 ps), the ECO's slew buffer of
                        section 4; hold met in both modes at SS, TT and FF
                        (worst +4.1 ps)
   electrical   open    35 pins over 320 ps in both modes at SS, TT and FF,
                        worst 422.7 ps at SS (``_235537_/B1``): the
                        select nets of section 3
   clocks       pass
   8 items      fail    the clock gate clone left without a clock, above
   15 others    pass    size, grid, placement, bench, coverage, mutants,
                        exceptions, sdc, goals and the rest
   ===========  ======  ===================================================

Recorded figures: 152,453 synthesized cells, cell area 24,630.6 um2,
wire length 966,931 um, die 60,420.3 um2.  The power figure was not
recorded, because the power item could not run.

.. table:: The project's own checks on route-06's final database

   ======================  ======  ==========================================
   Check                   Result  Figure
   ======================  ======  ==========================================
   layout_metrics          pass    register skew 33.2 ps (limit 40 ps);
                                   insertion 236.7 / 253.8 / 269.9 ps,
                                   clock-pin slew 54.5 ps, macro lead 33.9 ps
                                   (TT, sign-off's extraction)
   region_report           pass    longest read hop 47.79 um along the wire
                                   (whole nets 104.06 um, not judged)
   keepout_check           pass
   slvt_share              pass    11.82 %
   shift_exceptions_check  pass
   scan_shift              fail    chain 7 breaks at the unclocked registers
                                   of ``u_queue_l1.g_entry[11]``; chains 0
                                   to 6 shift
   check_floorplan         fail    starting utilization 50.8 % against 53 %
   ======================  ======  ==========================================

The starting utilization is the area mapping's.  The outline was fixed at
RTL freeze at 53 % of that synthesis's 22,121 um2 of cells; the area
script maps the same RTL to 21,048 um2, so the fixed outline now starts at
50.8 %.  The check stays as it is and fails; the outline is not changed.

6. Pictures
===========

``runs/route-06/layout_final.png`` is the final layout and
``runs/route-06/tree_final.png`` its clock nets, both drawn by
``flow/layout_image.tcl`` from route-06's final database.

7. Not run
==========

- The tree stage's fix (FLW-0946 and FLW-0947) was run on route-06's
  placement up to the end of the tree stage only; no route has it.
- The ECO was not run again with macro pins left out of its pin-access
  rounds (commit fed6ec7).
- Nothing was run against the select nets' slew: splitting them before
  routing (a fanout or slew limit that the repair at global routing
  keeps) and a slew repair on the routed database that times its new
  nets with wire are both untried.
- The hand-off views (``make views``) were not built from this database.
