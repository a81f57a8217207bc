.. ===========================================================================
.. route-02.rst : first full pass to GDS and sign-off
.. ===========================================================================

=========================================
Run route-02: First Full Pass to GDS
=========================================

1. Result
=========

Run route-02 continued route-01's clock-tree database (RTL of commit
15f42e5, hierarchical synthesis, tree of flow 051d6ee) with the routing
settings of commit 95f29df: global routing with more capacity reserved on
M2 and M3, design and setup repair on global-route parasitics, hold left
for the routed database, then detailed routing, fill, the final database
and the GDS (flow of commit 1a680db).  Routing ran on 8 threads.  The
sign-off command then ran in full (``scripts/final_checks.sh`` at commit
1a680db), with the project's own checks after it.

.. table:: Figures of run route-02

   ==================================  ======================================
   Figure                              Value
   ==================================  ======================================
   Global route overflow, usage        0, 21.7 % (M2 46.6 %, M3 45.2 %)
   Global route wire length            1,424,278 um
   Setup after global route repair     -7.2 ps (TNS -15.7 ps), 176 buffers
   Hold after global route             -75.1 ps, not repaired
   Detailed route violations           56,161 after the first pass, 0 after
                                       the fifth optimization pass
   Detailed route time, memory         71 min, 30.3 GB peak
   Routed wire length                  1,076,108 um
   Antenna violations                  0 (the kit has no antenna rules)
   Final cells, cell area              199,183, 28,988 um2 (without taps
                                       and fill), 59 % of the core
   Sign-off verdict                    SIGNOFF FAIL, 9 checks pass
   ==================================  ======================================

.. image:: route-02/layout_final.png

2. Sign-off run
===============

The sign-off command passed lock, design, bench, coverage, mutants,
exceptions, constrained, sdc and goals, and found nothing to fail in
gatesim, equiv, placement, macros, grid, routing, antenna, power, ir,
drc (135 of the die's 672 windows, as the deck samples them), lvs
(metal traced to the cells' pins, no LVS deck in the kit), corners and
parasitics.  Those checks failed only because their pending rows said
they could not run, and the rows are now gone.  The summary line::

   SIGNOFF FAIL stch (not signed off): 9 passed; failed: gatesim, equiv, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics; open: size, rtl, structure, crossings, slack, clocks, electrical, record

The open checks and the tool's lines:

.. table:: Open items of run route-02

   ===========  ===================================================================
   Check        Finding
   ===========  ===================================================================
   size         1.7056e+05 cells (at most 1.5e+05)
   rtl          236 of 31271 registers' next states differ from the RTL:
                u_seam_solve.g_total[0].total_data[1][0] ..., and 456 registers of
                the RTL have no partner
   structure    1 latch, 58 constant outputs, 1 unread input not listed
   crossings    77 crossings with no [[crossing]] entry (register handshake)
   slack        setup/func/SS -0.011136 ns (2 endpoints); hold/func/SS -0.084003,
                TT -0.089907, FF -0.090364 ns; hold/shift/SS -0.26461 ns;
                removal/shift/SS -0.065443 ns at core_rst_n; output_hold/shift/SS
                -0.143 ns at scan_out[7]
   clocks       port_skew/func/SS 0.066957 ns (at most 0.04705), slew/func/TT
                172.46 ps (at most 60)
   electrical   slew/func/SS 47 pins over 0.32 ns, worst 0.3521 ns; port_buffers
                scan_in[0], scan_in[1]
   record       runs/signoff.csv has no row for stch
   ===========  ===================================================================

The figures line of the run::

   figures: synth_cells=1.8431e+05 die_area_um2=66134 core_area_um2=65024 cell_area_um2=28988 wire_length_um=1.0761e+06 power_mw=75.56 period_ns=0.941 setup_slack_ns=-0.011136 hold_slack_ns=-0.26461

3. Diagnosis
============

Setup is 11 ps short on two paths from the job-start register into the
direction generator, within the 20 to 45 ps by which routing usually
improves on global route.  Hold is the main miss.  The hierarchical
netlist's gated branches are clocked up to 160 ps apart and its chains
were stitched by location only, so most misses are shift paths between
branches.  Chains are now stitched by branch (commit 1a680db).  In shift
mode the register port's data into the core, a crossing that the
functional mode does not time, misses hold by 265 ps, and
``flow/eco.tcl`` repairs only the functional mode.

The rtl finding is a naming difference.  The seam unit kept its totals in
an unpacked array of eight 16-bit words, whose bits synthesis and the
check name differently.  The RTL now holds each lane's total in a
register of its own (commit bd5ec98), which is the one RTL change after
the freeze, and lock, design, bench, coverage and mutants pass on it.
Structure and crossings listed design facts without their entries: the
lockup latch, the tile and block-row burst fields fixed by the interface,
the unread ``axi_rd_rlast``, and the register handshake.  The entries
were added in commit 690e307.

Clock-pin slew and port skew come from long leaf nets under some gated
branches (the join entries' leaf buffers drive ten flops over long wires,
54 ps of wire delay) and from the fetch unit's port registers, which sit
on an early branch.

4. Own checks on the final layout
=================================

.. table:: Own checks of run route-02

   ===============  =========================================================
   Check            Result
   ===============  =========================================================
   keepout_check    PASS
   slvt_share       PASS, 19.49 % SLVT
   region_report    FAIL, 123.92 um routed against 60 um
   scan_shift       PASS, 8 chains of 3,832 flops on the final netlist
   reset_xcheck     PASS
   layout_metrics   stopped: OpenSTA crashed with signal 11 in the first
                    pin arrival query (sta::Graph::pinVertices), because no
                    timing update had built the graph after read_spef;
                    mended in a later commit, it measures at TT with the
                    TT extraction: insertion 327 / 382 / 460 ps, register
                    skew 132.8 ps, clock-pin slew 172.5 ps (FAIL against
                    300, 40 and 60 ps)
   check_floorplan  stopped on ``dbWire getShapes``, missing in this
                    OpenROAD; mended in commit 43f7c32, after which it traces
                    8 chains of 3,832 flops through the hold buffers and
                    reports the two texel regions that this older floorplan
                    does not have
   ===============  =========================================================

5. Hold ECO
===========

``flow/eco.tcl`` was run on a copy of the routed database.  With the
extracted parasitics it found 6,621 hold endpoints at -90.4 ps (TNS
-41,928 ps) and repaired them to +5.0 ps with about 5,500 buffers (1.5 %
of the area).  The first try then stopped in incremental global routing
(GRT-0116), with 27,617 nets to route again, because the ECO session had
none of the global-route settings and detailed placement had moved cells
all over the block.  The second try, with the settings and every
unchanged cell locked, left 11,088 nets to route and stopped on GRT-0116
as well.  A third try passed the overflow on to the detailed router
(``-allow_congestion``), which then reported routed nets whose guides the
incremental global router had moved and stopped::

   Error: u_map_l1/u_azimuth/_06209_ 1 pin not visited #guides = 17
   Error: checkConnectivity break, net net22615
   Segmentation fault      /opt/orfs/tools/install/OpenROAD/bin/openroad -exit -no_init -threads 8 -no_splash /work/main/flow/eco.tcl

The ECO now removes every signal wire and keeps the new guides, so that
the detailed router routes the whole block again.  The fourth try (commit
c0c6ca1, 8 threads, 83 minutes) routed with no violation after the fourth
optimization pass (57,072 violations after the first pass, 7,503 after
the second, 135 after the fourth), and its own extraction then gave::

   worst slack max -12.4
   worst slack min -3.4
   tns max -30.9

Hold in the functional mode thus moved from -90.4 to -3.4 ps at the cost
of 1.5 % of cell area, and setup from -11.1 to -12.4 ps in the flow's
view.  The final database, the GDS and a sign-off run on the ECO's
result were not run, and the shift-mode hold is not repaired by it.

6. Not run
==========

The shift-mode hold repair, the sign-off run with ``--record``, and a
second sign-off run after the ECO were not run.  The flat netlist that
the flow now builds (run route-03) has not been detail routed.
