.. ===========================================================================
.. route-01.rst : first pass through clock tree and routing
.. ===========================================================================

=========================================
Run route-01: First Pass to Routing
=========================================

1. Result
=========

The RTL of commit 15f42e5 was synthesized, placed and given its clock tree
from an empty build folder, with the flow of commit 051d6ee (placement on 8
threads, the tree on 8), and globally routed with the flow of commit
6c4cc44 on 12 threads.  Placement repeated place-05
(176,552 cells).  The table gives the figures at each stage reached, at SS
for setup and at SS and FF together for hold, with placement parasitics
after the tree and global-route parasitics after global routing.

.. table:: Figures of the run

   ==============================  ==================  ===============
   Figure                          Clock tree          Global route
   ==============================  ==================  ===============
   Setup WNS before repair         -133 ps             -62.4 ps
   Setup WNS / TNS after repair    -5.7 / -5.7 ps      -6.8 / -10.5 ps
   Hold WNS before repair          -508 ps             -74.3 ps
   Hold WNS after repair           -70.3 ps            not finished
   Hold buffers inserted           15,005              not finished
   Cell area (without macros)      28,969 um2          not measured
   Cells (without taps)            198,994             not measured
   Clock buffers, clock gates      7,343, 633          same
   Insertion at TT, min/mean/max   389 / 448 / 507 ps  not measured
   Register skew at TT             117.6 ps            not measured
   Clock-pin slew at TT, max       186.5 ps            not measured
   Global route overflow           not run             0 (21.7 % usage)
   ==============================  ==================  ===============

The tree figures are from ``scripts/layout_metrics.tcl`` on the tree's
database, against the plan's 300 ps, 40 ps and 60 ps.  Global routing
finished with no overflow, and its setup repair left two endpoints at
-6.8 ps.  Its hold repair (5,139 endpoints, -74.3 ps) had inserted 2,085
buffers in 27 minutes and stood at -50.5 ps (TNS -15,202 ps) when it was
stopped at the end of the session, so no database of the global route was
written.  Detailed routing, the final database, the GDS and the full
sign-off run were not reached, so none of the sign-off command's layout,
timing or deck checks has run on this design yet.

2. Clock tree
=============

The builder made one tree from ``core_clk`` with 633 gated branches and
inserted 149 delay buffers to balance their latency.  Skew at the
registers stays at 118 ps and the deepest branch reaches 507 ps.  The
macros were tapped on the register tree by ``flow/cts_post.tcl``::

   u_cache_l0/u_sram_a/u_macro on clknet_leaf_53_core_clk: drivers at 529.2 ps (260), tap driver 481.5 ps, 12.1 um away
   u_seam_solve/u_cost_1/u_macro on u_out_pack/delaynet_40_core_clk: drivers at 513.7 ps (148), tap driver 423.3 ps, 91.9 um away

The four cache macros found a tap within 30 um.  The seam macros at the
south-east corner found none within 30 um, and cost_1 was tapped 92 um
away, where its wire gives the worst clock-pin slew.

3. Faults found
===============

The first tree run read flow.sdc, in which scan_en and scan_in count from
the ideal clock.  Hold repair then began to pad every scan enable::

   10 |  2 | 20 | 0 | +0.0% | -428.481 | -570127.562 | u_core_reset/reset$_DFF_P_/SE

No sign-off mode times scan_en (it is held by case analysis in each), so
the post-tree hook now reads func.sdc, frees scan_en from the tree's mean
arrival and removes its hold check (commit 051d6ee).  The run was stopped
and repeated.  An earlier attempt chose macro taps up to 220 um away,
because the distance weighed too little; taps are now sought within 30 um
first.

Hold repair still inserted 15,005 buffers and stopped at -70 ps::

   [INFO RSZ-0046] Found 13856 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15005 hold buffers.

The worst path is a scan path between two gated branches, with no logic
between the flops::

   u_map_l0/u_poly/g_horner[0].u_mult/out_side[20]$_DFF_P_/CLK  428.1 ps (slow corner)
   u_map_l0/u_poly/g_horner[2].p_q[17]$_SDFF_PN0_/CLK          587.9 ps
   slack -70.25 ps (VIOLATED)

Diagnosis: the chains are stitched by location only, so consecutive flops
often sit on different gated branches whose arrivals differ by up to
160 ps, and a scan path has only a clock-to-output delay to cover it.  The
next pass stitches each chain branch by branch (flops behind one clock gate
in a row) and asks the builder for tighter balancing of the gated branches,
which also addresses the insertion and skew targets.

4. Global routing
=================

Global routing stopped after pin access (7.8 minutes on 12 threads) in its
first pass::

   [INFO GRT-0019] Found 5607 clock nets.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (268, 217) usage=3410 limit=3400

The GCell is 0.57 um, so the edge lies at (152.8, 123.7) um, in the
channel beside the L0 read-data pins.  The limit is a hundred times the
edge's capacity.  The congestion report written before the stop lists
about 4,000 GCell edges at 10 to 20 times their capacity across the whole
core, most with clock nets among their sources::

   comment: capacity:25 usage:407 overflow:382
   srcs: net:clknet_0_u_point_fifo_l1\/u_queue\/entry_clk\[11\] ...

The trunk rule itself is as intended (M5 width and spacing 0.048 um, M6
0.064 um, on 1,817 nets).  Global routes without pin access on the tree's
database (6 or 12 threads, about two minutes each) isolated the cause:

.. table:: Global routes on the tree's database

   =====  ===========  ============  ==========  ==========================
   Try    Trunk rule   Clock layers  Reserve     Result
   =====  ===========  ============  ==========  ==========================
   A      on           M4 to M7      35/30/20 %  GRT-0229 at (354, 191)
   B      on           M5 and M6     25 %        GRT-0229 at (354, 191)
   C      off          M5 and M6     25 %        no overflow, 21.5 % usage
   D      (placement)  M4 to M7      25 %        no overflow, 19.1 % usage
   E      on, spacing  M5 and M6     35/30/20 %  GRT-0229 at (354, 191)
          set on every
          layer
   =====  ===========  ============  ==========  ==========================

With the rule on its 1,817 nets the router stops whatever the layers and
reserve, and without it the whole design routes with no overflow
(1,415,739 um of wire, 1.8 million vias).  Why the rule inflates the usage
a hundredfold was not found.  ``flow/grt_pre.tcl`` now takes the rule off
before global routing, and the tree is routed on M5 and M6 at the default
width and spacing, which departs from the plan.  Global routing was then
run again with that change (commit 6c4cc44) and finished with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1146215        482237           42.07%             0 /  0 /  0
   M3             1794830        739795           41.22%             0 /  0 /  0
   M4             1513171        313823           20.74%             0 /  0 /  0
   M5             1542434        187288           12.14%             0 /  0 /  0
   M6             1220699        104916            8.59%             0 /  0 /  0
   M7             1316828         22053            1.67%             0 /  0 /  0
   Total          8534177       1850112           21.68%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1422715 um

M2 and M3 carry two thirds of the demand while M5 to M7 stay nearly empty,
so the next pass can move capacity reserve from the upper layers to M2
and M3 before detailed routing.  The hold repair at global route started
from the same scan-path misses as after the tree::

   0 | +0.0% | 0 | 0 | 0 | -74.257 | -34903.488 | u_map_l0/u_poly/g_horner[2].p_q[17]$_SDFF_PN0_/SI

5. Not checked
==============

Detailed routing, antenna repair after routing, filler insertion, the
final database and GDS, the sign-off command's full run, the scan shift
simulation and the four-state reset simulation on the final netlist, and
the keep-out, SLVT and region checks on a routed database.
